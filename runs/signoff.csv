name,figure,value
channel_partition,bench_full_load_end_ns,32773
channel_partition,bench_full_load_start_ns,22794
channel_partition,bench_histogram_updates_per_crossing,6
channel_partition,bench_trigger_strips_per_crossing,96
channel_partition,cell_area_um2,413770
channel_partition,core_area_um2,1.09765e+06
channel_partition,die_area_um2,1.1321e+06
channel_partition,excepted_endpoints,0
channel_partition,exceptions,2
channel_partition,hold_slack_ns,0.051045
channel_partition,period_ns,8.316
channel_partition,power_mw,14.1032
channel_partition,setup_slack_ns,0.069571
channel_partition,synth_cells,14568
channel_partition,timed_endpoints,24629
channel_partition,wire_length_um,989755
channel_partition_strip_mask,bench_full_load_end_ns,32773
channel_partition_strip_mask,bench_full_load_start_ns,22794
channel_partition_strip_mask,bench_histogram_updates_per_crossing,6
channel_partition_strip_mask,bench_trigger_strips_per_crossing,96
channel_partition_strip_mask,cell_area_um2,413522
channel_partition_strip_mask,core_area_um2,1.09765e+06
channel_partition_strip_mask,die_area_um2,1.1321e+06
channel_partition_strip_mask,excepted_endpoints,0
channel_partition_strip_mask,exceptions,2
channel_partition_strip_mask,hold_slack_ns,0.057681
channel_partition_strip_mask,period_ns,8.316
channel_partition_strip_mask,power_mw,13.8558
channel_partition_strip_mask,setup_slack_ns,0.095041
channel_partition_strip_mask,synth_cells,14451
channel_partition_strip_mask,timed_endpoints,25779
channel_partition_strip_mask,wire_length_um,1.01448e+06
knifefish,bench_full_load_end_ns,32773
knifefish,bench_full_load_start_ns,22794
knifefish,bench_histogram_updates_per_crossing,6
knifefish,bench_trigger_strips_per_crossing,96
knifefish,cell_area_um2,349294
knifefish,core_area_um2,6.05792e+06
knifefish,die_area_um2,6.16578e+06
knifefish,excepted_endpoints,344
knifefish,exceptions,10
knifefish,hold_slack_ns,0.032545
knifefish,max_delays_ns,8
knifefish,period_ns,8.316
knifefish,power_mw,72.8134
knifefish,setup_slack_ns,0.407718
knifefish,synth_cells,11861
knifefish,timed_endpoints,18228
knifefish,wire_length_um,1.49713e+06
knifefish_strip_mask,bench_full_load_end_ns,32773
knifefish_strip_mask,bench_full_load_start_ns,22794
knifefish_strip_mask,bench_histogram_updates_per_crossing,6
knifefish_strip_mask,bench_trigger_strips_per_crossing,96
knifefish_strip_mask,cell_area_um2,348682
knifefish_strip_mask,core_area_um2,6.05792e+06
knifefish_strip_mask,die_area_um2,6.16578e+06
knifefish_strip_mask,excepted_endpoints,344
knifefish_strip_mask,exceptions,10
knifefish_strip_mask,hold_slack_ns,0.053142
knifefish_strip_mask,max_delays_ns,8
knifefish_strip_mask,period_ns,8.316
knifefish_strip_mask,power_mw,71.7984
knifefish_strip_mask,setup_slack_ns,0.622951
knifefish_strip_mask,synth_cells,11892
knifefish_strip_mask,timed_endpoints,18572
knifefish_strip_mask,wire_length_um,1.52287e+06
