source constraints/tdmap_shift.sdc

# Layout repairs shift hold with scan_en free. With the test enable held at 1,
# the timer passes no clock edge through a clock gate, so the flops behind
# every gate would go untimed in shift and get no hold repair.
unset_case_analysis [get_ports scan_en]
