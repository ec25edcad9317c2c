name,figure,value
pose_transform,bench_segment_cycles,33500
pose_transform,cell_area_um2,5206.85
pose_transform,core_area_um2,11197.4
pose_transform,die_area_um2,12149.2
pose_transform,excepted_endpoints,0
pose_transform,exceptions,4
pose_transform,hold_slack_ns,0.006964
pose_transform,period_ns,1.176
pose_transform,power_mw,9.23278
pose_transform,setup_slack_ns,0.009992
pose_transform,synth_cells,33323
pose_transform,timed_endpoints,10864
pose_transform,wire_length_um,125450
pose_transform_revb,bench_segment_cycles,33500
pose_transform_revb,cell_area_um2,5224.36
pose_transform_revb,core_area_um2,11197.4
pose_transform_revb,die_area_um2,12149.2
pose_transform_revb,excepted_endpoints,0
pose_transform_revb,exceptions,4
pose_transform_revb,hold_slack_ns,0.005071
pose_transform_revb,moved_share,0.00115841
pose_transform_revb,period_ns,1.176
pose_transform_revb,power_mw,9.23861
pose_transform_revb,setup_slack_ns,0.015575
pose_transform_revb,synth_cells,33323
pose_transform_revb,timed_endpoints,10864
pose_transform_revb,wire_length_um,125612
pungwe_nne,bench_quadrant_segment_cycles,122537
pungwe_nne,bench_segment_cycles,33500
pungwe_nne,cell_area_um2,2635.44
pungwe_nne,core_area_um2,113470
pungwe_nne,die_area_um2,116460
pungwe_nne,excepted_endpoints,702
pungwe_nne,exceptions,16
pungwe_nne,hold_slack_ns,0.014778
pungwe_nne,max_delays_ns,1.176
pungwe_nne,period_ns,1.176
pungwe_nne,power_mw,124.525
pungwe_nne,setup_slack_ns,0.010769
pungwe_nne,synth_cells,12183
pungwe_nne,timed_endpoints,11031
pungwe_nne,wire_length_um,287804
pungwe_nne_revb,bench_quadrant_segment_cycles,122537
pungwe_nne_revb,bench_segment_cycles,33500
pungwe_nne_revb,cell_area_um2,2721.37
pungwe_nne_revb,core_area_um2,113470
pungwe_nne_revb,die_area_um2,116460
pungwe_nne_revb,excepted_endpoints,702
pungwe_nne_revb,exceptions,16
pungwe_nne_revb,hold_slack_ns,0.006621
pungwe_nne_revb,max_delays_ns,1.176
pungwe_nne_revb,moved_share,0.00976953
pungwe_nne_revb,period_ns,1.176
pungwe_nne_revb,power_mw,124.688
pungwe_nne_revb,setup_slack_ns,0.019014
pungwe_nne_revb,synth_cells,12183
pungwe_nne_revb,timed_endpoints,11031
pungwe_nne_revb,wire_length_um,293379
search_tile,bench_segment_cycles,33500
search_tile,cell_area_um2,6883.5
search_tile,core_area_um2,16796.2
search_tile,die_area_um2,17934.6
search_tile,excepted_endpoints,0
search_tile,exceptions,4
search_tile,hold_slack_ns,0.002813
search_tile,period_ns,1.176
search_tile,power_mw,26.0801
search_tile,setup_slack_ns,0.006244
search_tile,synth_cells,45527
search_tile,timed_endpoints,23390
search_tile,wire_length_um,262442
search_tile_revb,bench_segment_cycles,33500
search_tile_revb,cell_area_um2,6906.9
search_tile_revb,core_area_um2,16796.2
search_tile_revb,die_area_um2,17934.6
search_tile_revb,excepted_endpoints,0
search_tile_revb,exceptions,4
search_tile_revb,hold_slack_ns,0.004686
search_tile_revb,moved_share,0.000729251
search_tile_revb,period_ns,1.176
search_tile_revb,power_mw,26.0986
search_tile_revb,setup_slack_ns,0.008678
search_tile_revb,synth_cells,45527
search_tile_revb,timed_endpoints,23390
search_tile_revb,wire_length_um,263351
