# PE tile settings with three faults: the middle channel moved off the control store's pin edges, routing to M7 and a utilization limit below the design's
source flow/pe_tile.cfg.tcl
set channels {{15.576 23.568} {50.720 58.712} {81.912 89.904}}
set top_layer M7
set utilization_limit 40
