name,figure,value
sf_slice,hold_slack_ns,0.008944
sf_slice,period_ns,1
sf_slice,setup_slack_ns,0.054691
sf_slice,synth_cells,16838
