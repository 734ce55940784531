source flow/settings.tcl
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells XNOR2x2_ASAP7_75t_R]
