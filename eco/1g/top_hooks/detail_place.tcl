# Scan enable tree of the grade's top

# Mend slew and load on the scan enable's nets with its case analysis lifted.
# The constraints hold it constant, so repair leaves those nets alone, while
# sign-off limits their slew as well. At 1.0 ns the top's placement left a
# 300 um branch of them on a BUFx3.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# supplies of the new buffers
global_connect
