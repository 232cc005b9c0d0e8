Reset crossings (cross)
=======================

Sign-off run so1 failed the reset crossing because the reset synchronizers' asynchronous
clear carried the pins into 2,460 control registers. Commit 2669199 made them plain
two-stage synchronizers, yet sign-off run so2 still found the pin at 2,458 registers:

::

    fail reset/core_rst_n: cfg_rst_n to u_bridge.cfg_events[0]: logic between stage 1
    (u_bridge.cfg_events[0]) and u_regs.error[0] takes cfg_req, cfg_we, cfg_addr[0] ...

The synthesized netlist showed why. The test bypass ``rst_n = test_mode ? pin : released``
was built as one ``OA222x2`` with the consensus term ``(pin | released)``, so the pin stays
an input of the reset net whatever ``test_mode`` holds. Commit e87b742 removed the bypass,
which scan shift does not need, because the synchronizers shift on ``scan_clk`` like the
other registers while the tester holds the pins high.

The flow was run again from synthesis in a build folder of its own (routed setup +17.2 ps slow,
hold +6.9 ps fast by the flow's own extraction) and
``signoff run --only crossings,structure`` gave:

::

    PASS  structure    6 of 6 items passed, 48 s
    PASS  crossings    6 of 6 items passed, 151 s

The testbench passes on the changed RTL (``--only design,bench``, 15 of 15 items).
