Leaf check of the trunk report and the trim
===========================================

The trunk report (``scripts/trunk_report.tcl``) and the trim stage
(``flow/trim.tcl``) take as leaves the clock pins of the edge-triggered
registers and the clock pins (``clk``) of the 17 SRAMs, and sort them by the
clock that arrives there. In release 1.1 both skipped a leaf whose rising
arrival they could not read or whose clock was not one of ``core_clk``,
``core_clk_input``, ``core_clk_bank0``, ``core_clk_bank1`` and
``core_clk_output``. A ``core_clk`` leaf that lost its clock therefore left
the figures, and the report still passed. The report also counted every SRAM
clock pin twice, because ``all_registers`` already lists them and they were
added again by name. The leaf counts of ``runs/trunk-final.txt`` (41,970) hold
those 17 extra pins.

Fix
---

Each leaf's clock net is now traced back to a pin of the block through
buffers, inverters, clock gates (the inferred ones and the regional gates
``u_clocks.u_cg_*.u_cell``) and the functional input (A1) of the scan muxes.
Behind a regional gate the trace gives that gate's clock. A leaf that leads
back to ``cfg_clk`` is left out (143 flops, which the functional constraints
also clock with ``cfg_clk``). Every other leaf is a
``core_clk`` leaf and must have exactly one rising arrival at each corner, of
the clock that its trace gives. A leaf whose trace ends anywhere else (an
unconnected pin, an undriven net, another port, or a cell that is neither a
buffer, an inverter nor a clock gate) fails. The report prints each region's
leaf count beside the count expected from the trace, and the total. It lists
up to ten faults of each kind under TRUNK FAIL and exits 1. The trim stops with
an error on the same faults before it removes any buffer.

Runs
----

The databases are copies of the route, trim and final stages of a clean build
of commit f0fd78e. The report was run as the Makefile's ``trunk`` target runs
it, with ``TRUNK_STAGE=final``, ``TRUNK_PARASITICS=extract``, ``FLOW_BUILD`` set
to the copy and 4 threads. The trim was run whole with ``FLOW_BUILD`` set to a
folder that holds a copy of the route stage. The broken copies were made by
this script in the layout tool, with ``BREAK_IN`` and ``BREAK_OUT`` set to the
two databases::

    read_db $::env(BREAK_IN)
    set block [ord::get_db_block]
    proc flop {name} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string map {\\ ""} [$inst getName]] eq $name} { return $inst }
        }
        error "no instance $name"
    }

    set unconnected [flop {u_output.port_entry[0]$_DFFE_PP_}]
    [$unconnected findITerm CLK] disconnect

    set scan_enabled [flop {u_output.port_entry[1]$_DFFE_PP_}]
    set enable_net [[$scan_enabled findITerm SE] getNet]
    [$scan_enabled findITerm CLK] disconnect
    [$scan_enabled findITerm CLK] connect $enable_net

    set inverted [flop {u_output.port_entry[2]$_DFFE_PP_}]
    set clock_net [[$inverted findITerm CLK] getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] leaf_check_inverter]
    set inverted_net [odb::dbNet_create $block leaf_check_inverted]
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $inverted_net
    [$inverted findITerm CLK] disconnect
    [$inverted findITerm CLK] connect $inverted_net
    $inverter setLocation {*}[$inverted getLocation]
    $inverter setPlacementStatus PLACED
    write_db $::env(BREAK_OUT)

So one ``output`` flop has an unconnected clock pin, one is clocked from its
own scan enable net, and one sits behind an inverter on its leaf net
(``clknet_leaf_24__044161_``). The two-fault copy has the first two only.

.. list-table::
   :header-rows: 1

   * - database
     - check
     - release 1.1 scripts
     - with the leaf check
   * - final, as built
     - trunk report
     - TRUNK PASS, 41,970 leaves
     - TRUNK PASS, 41,953 leaves of 41,953 expected
   * - final, two faults
     - trunk report
     - TRUNK PASS, ``output`` 5,430 leaves
     - not run (the three-fault copy holds both faults)
   * - final, three faults
     - trunk report
     - Tcl error (``expected floating-point number but got "---"``), exit 1,
       no report written
     - TRUNK FAIL, four lines, exit 1
   * - route, as built
     - trim
     - 4 delay buffers removed from core_clk trees, 2 from cfg_clk
     - the same, and a DEF identical to the build's trim
   * - route, three faults
     - trim
     - completes, exit 0 (setup -324.4 ps slow)
     - error before any removal, exit 1

Report on the three-fault copy of the final stage::

    core_clk pin (41951, 17 of them SRAM), and any that lead to no clock pin (2).
    The 143 register clock pins that lead back to cfg_clk are not counted.
      output      137.3    330.4    373.2    343.3    5429     5430
      insertion 373.2 ps (limit 380), skew 42.8 ps (limit 60) over 41950 leaves of 41953 expected
    TRUNK FAIL
      leaf u_output.port_entry[0]$_DFFE_PP_/CLK: the trace of its clock ends at an unconnected pin
      leaf u_output.port_entry[1]$_DFFE_PP_/CLK: the trace of its clock ends at scan_en
      slow: leaf u_output.port_entry[2]$_DFFE_PP_/CLK has no rising arrival of core_clk_output
      fast: leaf u_output.port_entry[2]$_DFFE_PP_/CLK has no rising arrival of core_clk_output

Trim on the three-fault copy of the route stage::

    trim: leaf u_output.port_entry[0]$_DFFE_PP_/CLK: the trace of its clock ends at an unconnected pin
    trim: leaf u_output.port_entry[1]$_DFFE_PP_/CLK: the trace of its clock ends at scan_en
    trim: leaf u_output.port_entry[2]$_DFFE_PP_/CLK: no rising arrival of core_clk_output
    Error: trim.tcl, 145 trim: 3 core_clk leaves have lost their clock

On the final stage as built, every gate and leaf arrival, skew, insertion and
gate enable slack equals ``runs/trunk-final.txt``, and so does each region's
mean. Only the leaf counts are lower, by the SRAM pins that were counted twice:

.. list-table::
   :header-rows: 1

   * - region
     - leaves in ``runs/trunk-final.txt``
     - leaves now
   * - input
     - 2,892
     - 2,891
   * - bank0
     - 16,632
     - 16,624
   * - bank1
     - 16,632
     - 16,624
   * - output
     - 5,432
     - 5,432
   * - ungated
     - 382
     - 382

The mean over all leaves stays at 348.9 ps slow and 232.1 ps fast. On the
route stage as built the trim counted the same 41,953 leaves and 143 cfg_clk
leaves, removed the same buffers (``core_clk`` 2 of 7, ``core_clk_bank1`` 1 of
2, ``core_clk_output`` 1 of 2, ``cfg_clk`` 2 of 16) and ended at 12.6 ps
setup slack slow and 12.1 ps hold slack fast, as the build's trim did.

Not checked
-----------

A leaf moved onto the ``cfg_clk`` tree leads back to ``cfg_clk`` and is left
out. The report prints the count of such leaves (143) but holds it to no
expected number. A ring of buffers or inverters would keep the trace from
ending, and the netlist has none. Neither script reads the shift
constraints, and the new report was run on the final stage only.
