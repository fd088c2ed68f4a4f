name,figure,value
gorgona_ifd,bench_cov_rmw_cycles,4
gorgona_ifd,bench_eigen_cycles,8383
gorgona_ifd,bench_lanes,3
gorgona_ifd,bench_snapshot_cycles,39902
gorgona_ifd,cell_area_um2,877224
gorgona_ifd,core_area_um2,2.87006e+06
gorgona_ifd,die_area_um2,2.93937e+06
gorgona_ifd,excepted_endpoints,3182
gorgona_ifd,exceptions,19
gorgona_ifd,hold_slack_ns,0.064245
gorgona_ifd,max_delays_ns,8.7
gorgona_ifd,period_ns,8.7
gorgona_ifd,power_mw,38.8187
gorgona_ifd,setup_slack_ns,0.641583
gorgona_ifd,snapshot_lane_cycles,119706
gorgona_ifd,synth_cells,36550
gorgona_ifd,timed_endpoints,37461
gorgona_ifd,wire_length_um,3.67204e+06
gorgona_ifd_eco,bench_cov_rmw_cycles,4
gorgona_ifd_eco,bench_eigen_cycles,8383
gorgona_ifd_eco,bench_lanes,3
gorgona_ifd_eco,bench_snapshot_cycles,39902
gorgona_ifd_eco,cell_area_um2,870469
gorgona_ifd_eco,core_area_um2,2.87006e+06
gorgona_ifd_eco,die_area_um2,2.93937e+06
gorgona_ifd_eco,excepted_endpoints,3180
gorgona_ifd_eco,exceptions,19
gorgona_ifd_eco,hold_slack_ns,0.069453
gorgona_ifd_eco,max_delays_ns,8.7
gorgona_ifd_eco,period_ns,8.7
gorgona_ifd_eco,power_mw,38.6606
gorgona_ifd_eco,setup_slack_ns,0.796353
gorgona_ifd_eco,snapshot_lane_cycles,119706
gorgona_ifd_eco,synth_cells,37337
gorgona_ifd_eco,timed_endpoints,37541
gorgona_ifd_eco,wire_length_um,3.12199e+06
