# Scan enable tree of the grade's top

# Mend slew and load on the scan enable's nets once more, its case analysis
# lifted and set again around the repair. The step dates from when the
# constraints held scan_en constant and the flow's repair passed its nets by
# (a 300 um branch on a BUFx3, run R14). The top's placement still depends
# on it: without the two case analysis lines the top routed globally
# 100.6 ps short at 1.0 ns (run R23), against 35.5 ps with them.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# supplies of the new buffers
global_connect
