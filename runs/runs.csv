run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
place-1,9c69dea,placement,-8.84,,,63645,,,first full RTL; TNS and hold not kept
place-2,9c69dea+,placement,-7.253,-125.537,-0.502,1441,,1195855,Booth and Kogge-Stone synthesis; lane fences lifted during global placement
place-3,d62d4bf,placement,-0.346,-6.598,-0.416,0,,1214842,lane fences as blockages during global placement; 81168 cells
place-4,9a74ea4,placement,-0.346,-6.598,-0.416,0,,1214842,macro and supply stops added; same placement as place-3
bench-1,aee6e64,bench,,,,,,,first bench and mutant runs on the integrated RTL: strobe tick fixed; Yosys part-select fixed; 11 of 11 runs pass
