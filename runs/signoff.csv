name,figure,value
gorgona_ifd,bench_cov_rmw_cycles,4
gorgona_ifd,bench_eigen_cycles,8383
gorgona_ifd,bench_snapshot_cycles,30017
gorgona_ifd,cell_area_um2,974191
gorgona_ifd,core_area_um2,3.02443e+06
gorgona_ifd,die_area_um2,3.09555e+06
gorgona_ifd,excepted_endpoints,3176
gorgona_ifd,exceptions,17
gorgona_ifd,hold_slack_ns,0.077836
gorgona_ifd,max_delays_ns,8.7
gorgona_ifd,period_ns,8.7
gorgona_ifd,power_mw,57.0258
gorgona_ifd,setup_slack_ns,1.39361
gorgona_ifd,synth_cells,43811
gorgona_ifd,timed_endpoints,39869
gorgona_ifd,wire_length_um,3.47852e+06
