# PE tile settings with three faults: the middle channel moved off the control store's pin edges, routing to M7 and a utilization limit below the design's
source flow/pe_tile.cfg.tcl
set channels {{14.904 22.896} {50.000 57.992} {81.144 89.136}}
set top_layer M7
set utilization_limit 40
