run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
R01,4b06089,detailed placement,-4.569,-3164,-0.62,,,1150000,72062,first full-size placement; no repair_timing; see R01.rst
