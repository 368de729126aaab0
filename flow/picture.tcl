source flow/libraries.tcl
read_lefs
read_def $::env(RESULTS_DIR)/$::env(PICTURE)_cells.def
save_image -resolution 0.1 $::env(RESULTS_DIR)/$::env(PICTURE).png
