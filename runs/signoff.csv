name,figure,value
vpu,bench_cycles,6253
vpu,bench_lookup_to_early_write_cycles,3
vpu,bench_lookups_per_cycle,4
vpu,bench_offered_edges,5886
vpu,bench_queue_full_drops,2455
vpu,bench_unoffered_edges,108
vpu,bench_validation_loss_per_squash,6.636
vpu,bench_validations_per_cycle,3
vpu,bench_validations_per_window_cycle,2.951
vpu,bench_writeback_to_flush_cycles,2
vpu,cell_area_um2,9192.37
vpu,core_area_um2,21836.3
vpu,die_area_um2,23679.2
vpu,excepted_endpoints,4
vpu,exceptions,6
vpu,hold_slack_ns,0.006582
vpu,max_delays_ns,1.25
vpu,period_ns,1.25
vpu,power_mw,68.8713
vpu,setup_slack_ns,0.105907
vpu,synth_cells,42579
vpu,timed_endpoints,47497
vpu,wire_length_um,683079
vpu_eco1,bench_cycles,6253
vpu_eco1,bench_lookup_to_early_write_cycles,3
vpu_eco1,bench_lookups_per_cycle,4
vpu_eco1,bench_offered_edges,5886
vpu_eco1,bench_queue_full_drops,2455
vpu_eco1,bench_unoffered_edges,108
vpu_eco1,bench_validation_loss_per_squash,6.636
vpu_eco1,bench_validations_per_cycle,3
vpu_eco1,bench_validations_per_window_cycle,2.951
vpu_eco1,bench_workload_unmatched_counted,294
vpu_eco1,bench_workload_validations_counted,17114
vpu_eco1,bench_writeback_to_flush_cycles,2
vpu_eco1,cell_area_um2,9270.14
vpu_eco1,core_area_um2,21836.3
vpu_eco1,die_area_um2,23679.2
vpu_eco1,excepted_endpoints,10
vpu_eco1,exceptions,6
vpu_eco1,hold_slack_ns,0.006584
vpu_eco1,max_delays_ns,1.25
vpu_eco1,period_ns,1.25
vpu_eco1,power_mw,68.996
vpu_eco1,setup_slack_ns,0.105907
vpu_eco1,synth_cells,42820
vpu_eco1,timed_endpoints,47768
vpu_eco1,wire_length_um,693746
vpu_eco2,bench_cycles,6253
vpu_eco2,bench_lookup_to_early_write_cycles,3
vpu_eco2,bench_lookups_per_cycle,4
vpu_eco2,bench_offered_edges,5915
vpu_eco2,bench_queue_full_drops,2469
vpu_eco2,bench_unoffered_edges,79
vpu_eco2,bench_validation_loss_per_squash,5.972
vpu_eco2,bench_validations_per_cycle,3
vpu_eco2,bench_validations_per_window_cycle,2.964
vpu_eco2,bench_workload_unmatched_counted,230
vpu_eco2,bench_workload_validations_counted,17185
vpu_eco2,bench_writeback_to_flush_cycles,2
vpu_eco2,cell_area_um2,9340.78
vpu_eco2,core_area_um2,21836.3
vpu_eco2,die_area_um2,23679.2
vpu_eco2,excepted_endpoints,10
vpu_eco2,exceptions,6
vpu_eco2,hold_slack_ns,0.006583
vpu_eco2,max_delays_ns,1.25
vpu_eco2,period_ns,1.25
vpu_eco2,power_mw,69.0847
vpu_eco2,setup_slack_ns,0.105911
vpu_eco2,synth_cells,42816
vpu_eco2,timed_endpoints,47768
vpu_eco2,wire_length_um,694401
vpu_eco3,bench_cycles,6253
vpu_eco3,bench_lookup_to_early_write_cycles,3
vpu_eco3,bench_lookups_per_cycle,4
vpu_eco3,bench_offered_edges,5915
vpu_eco3,bench_queue_full_drops,2469
vpu_eco3,bench_unoffered_edges,79
vpu_eco3,bench_validation_loss_per_squash,5.972
vpu_eco3,bench_validations_per_cycle,3
vpu_eco3,bench_validations_per_window_cycle,2.964
vpu_eco3,bench_workload_unmatched_counted,230
vpu_eco3,bench_workload_validations_counted,17185
vpu_eco3,bench_writeback_to_flush_cycles,2
vpu_eco3,cell_area_um2,9378.77
vpu_eco3,core_area_um2,21836.3
vpu_eco3,die_area_um2,23679.2
vpu_eco3,excepted_endpoints,10
vpu_eco3,exceptions,6
vpu_eco3,hold_slack_ns,0.006583
vpu_eco3,max_delays_ns,1.25
vpu_eco3,period_ns,1.25
vpu_eco3,power_mw,69.2166
vpu_eco3,setup_slack_ns,0.078897
vpu_eco3,synth_cells,42919
vpu_eco3,timed_endpoints,47768
vpu_eco3,wire_length_um,699304
vpu_g900,bench_cycles,6253
vpu_g900,bench_lookup_to_early_write_cycles,3
vpu_g900,bench_lookups_per_cycle,4
vpu_g900,bench_offered_edges,5886
vpu_g900,bench_queue_full_drops,2455
vpu_g900,bench_unoffered_edges,108
vpu_g900,bench_validation_loss_per_squash,6.636
vpu_g900,bench_validations_per_cycle,3
vpu_g900,bench_validations_per_window_cycle,2.951
vpu_g900,bench_workload_unmatched_counted,294
vpu_g900,bench_workload_validations_counted,17114
vpu_g900,bench_writeback_to_flush_cycles,2
vpu_g900,cell_area_um2,9379.61
vpu_g900,core_area_um2,21836.3
vpu_g900,die_area_um2,23679.2
vpu_g900,excepted_endpoints,4
vpu_g900,exceptions,6
vpu_g900,hold_slack_ns,0.007197
vpu_g900,max_delays_ns,1.111
vpu_g900,period_ns,1.111
vpu_g900,power_mw,77.4205
vpu_g900,setup_slack_ns,0.043676
vpu_g900,synth_cells,42810
vpu_g900,timed_endpoints,47765
vpu_g900,wire_length_um,663417
vpu_g900_eco2,bench_cycles,6253
vpu_g900_eco2,bench_lookup_to_early_write_cycles,3
vpu_g900_eco2,bench_lookups_per_cycle,4
vpu_g900_eco2,bench_offered_edges,5915
vpu_g900_eco2,bench_queue_full_drops,2469
vpu_g900_eco2,bench_unoffered_edges,79
vpu_g900_eco2,bench_validation_loss_per_squash,5.972
vpu_g900_eco2,bench_validations_per_cycle,3
vpu_g900_eco2,bench_validations_per_window_cycle,2.964
vpu_g900_eco2,bench_workload_unmatched_counted,230
vpu_g900_eco2,bench_workload_validations_counted,17185
vpu_g900_eco2,bench_writeback_to_flush_cycles,2
vpu_g900_eco2,cell_area_um2,9450.25
vpu_g900_eco2,core_area_um2,21836.3
vpu_g900_eco2,die_area_um2,23679.2
vpu_g900_eco2,excepted_endpoints,4
vpu_g900_eco2,exceptions,6
vpu_g900_eco2,hold_slack_ns,0.007197
vpu_g900_eco2,max_delays_ns,1.111
vpu_g900_eco2,period_ns,1.111
vpu_g900_eco2,power_mw,77.5238
vpu_g900_eco2,setup_slack_ns,0.043676
vpu_g900_eco2,synth_cells,42861
vpu_g900_eco2,timed_endpoints,47765
vpu_g900_eco2,wire_length_um,664085
vpu_g900_eco3,bench_cycles,6253
vpu_g900_eco3,bench_lookup_to_early_write_cycles,3
vpu_g900_eco3,bench_lookups_per_cycle,4
vpu_g900_eco3,bench_offered_edges,5915
vpu_g900_eco3,bench_queue_full_drops,2469
vpu_g900_eco3,bench_unoffered_edges,79
vpu_g900_eco3,bench_validation_loss_per_squash,5.972
vpu_g900_eco3,bench_validations_per_cycle,3
vpu_g900_eco3,bench_validations_per_window_cycle,2.964
vpu_g900_eco3,bench_workload_unmatched_counted,230
vpu_g900_eco3,bench_workload_validations_counted,17185
vpu_g900_eco3,bench_writeback_to_flush_cycles,2
vpu_g900_eco3,cell_area_um2,9489.64
vpu_g900_eco3,core_area_um2,21836.3
vpu_g900_eco3,die_area_um2,23679.2
vpu_g900_eco3,excepted_endpoints,4
vpu_g900_eco3,exceptions,6
vpu_g900_eco3,hold_slack_ns,0.007197
vpu_g900_eco3,max_delays_ns,1.111
vpu_g900_eco3,period_ns,1.111
vpu_g900_eco3,power_mw,77.6681
vpu_g900_eco3,setup_slack_ns,0.043677
vpu_g900_eco3,synth_cells,42812
vpu_g900_eco3,timed_endpoints,47765
vpu_g900_eco3,wire_length_um,669329
vpu_g900_spare,bench_cycles,6253
vpu_g900_spare,bench_lookup_to_early_write_cycles,3
vpu_g900_spare,bench_lookups_per_cycle,4
vpu_g900_spare,bench_offered_edges,5886
vpu_g900_spare,bench_queue_full_drops,2455
vpu_g900_spare,bench_unoffered_edges,108
vpu_g900_spare,bench_validation_loss_per_squash,6.636
vpu_g900_spare,bench_validations_per_cycle,3
vpu_g900_spare,bench_validations_per_window_cycle,2.951
vpu_g900_spare,bench_workload_unmatched_counted,294
vpu_g900_spare,bench_workload_validations_counted,17114
vpu_g900_spare,bench_writeback_to_flush_cycles,2
vpu_g900_spare,cell_area_um2,9450.25
vpu_g900_spare,core_area_um2,21836.3
vpu_g900_spare,die_area_um2,23679.2
vpu_g900_spare,excepted_endpoints,4
vpu_g900_spare,exceptions,6
vpu_g900_spare,hold_slack_ns,0.007197
vpu_g900_spare,max_delays_ns,1.111
vpu_g900_spare,period_ns,1.111
vpu_g900_spare,power_mw,77.4223
vpu_g900_spare,setup_slack_ns,0.043676
vpu_g900_spare,synth_cells,42810
vpu_g900_spare,timed_endpoints,47765
vpu_g900_spare,wire_length_um,663751
vpu_spare,bench_cycles,6253
vpu_spare,bench_lookup_to_early_write_cycles,3
vpu_spare,bench_lookups_per_cycle,4
vpu_spare,bench_offered_edges,5886
vpu_spare,bench_queue_full_drops,2455
vpu_spare,bench_unoffered_edges,108
vpu_spare,bench_validation_loss_per_squash,6.636
vpu_spare,bench_validations_per_cycle,3
vpu_spare,bench_validations_per_window_cycle,2.951
vpu_spare,bench_workload_unmatched_counted,294
vpu_spare,bench_workload_validations_counted,17114
vpu_spare,bench_writeback_to_flush_cycles,2
vpu_spare,cell_area_um2,9340.78
vpu_spare,core_area_um2,21836.3
vpu_spare,die_area_um2,23679.2
vpu_spare,excepted_endpoints,10
vpu_spare,exceptions,6
vpu_spare,hold_slack_ns,0.006584
vpu_spare,max_delays_ns,1.25
vpu_spare,period_ns,1.25
vpu_spare,power_mw,68.9976
vpu_spare,setup_slack_ns,0.105911
vpu_spare,synth_cells,42820
vpu_spare,timed_endpoints,47768
vpu_spare,wire_length_um,694095
