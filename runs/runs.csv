run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
synth-first,ca26bd0,dds_tile,synthesis,-0.877,-53.76,,,,236542,128 coarse entries; ideal clocks and no repair (runs/synthesis.rst)
synth-first,ca26bd0,bicske_dds,synthesis,-0.265,-1.577,,,,327182,tiles as black boxes; standard cells only
sizing-64,ca26bd0,dds_tile,synthesis,-0.667,-48.93,,,,232880,64 coarse entries
sizing-256,ca26bd0,dds_tile,synthesis,-0.561,-29.17,,,,242837,256 coarse entries; chosen
place-trial,90a28f2,dds_tile,placement,0.530,0.000,0.159,0,,286229,58.3% utilization; slow corner; estimated parasitics; ideal clocks (runs/place-trial.rst)
place-trial,90a28f2,bicske_dds,placement,0.327,0.000,0.019,1270,,456928,39.7% of free rows; tiles by their placed slow view; overflow is the global route estimate
