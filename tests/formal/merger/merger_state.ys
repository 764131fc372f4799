# Registers of both copies onto the miter's invariant wires
connect -set in_valid_old u_old.in_valid
connect -set in_valid_new u_new.in_valid
connect -set in_present_old u_old.in_present
connect -set in_present_new u_new.in_present
connect -set in_record_old u_old.in_record
connect -set in_record_new u_new.in_record
connect -set key_old u_old.key
connect -set key_new u_new.key
connect -set key_valid_old u_old.key_valid
connect -set key_valid_new u_new.key_valid
connect -set key_stale_old u_old.key_stale
connect -set key_stale_new u_new.key_stale
connect -set key_low_old u_old.key_low
connect -set key_low_new u_new.key_low
connect -set candidate_old u_old.candidate
connect -set candidate_new u_new.candidate
connect -set config_waiting_old u_old.config_waiting
connect -set config_waiting_new u_new.config_waiting
connect -set config_data_old u_old.config_data
connect -set config_data_new u_new.config_data
connect -set pair_a_first_old u_old.pair_a_first
connect -set pair_a_first_new u_new.pair_a_first
connect -set pair_b_first_old u_old.pair_b_first
connect -set pair_b_first_new u_new.pair_b_first
connect -set pair_same_old u_old.pair_same
connect -set pair_same_new u_new.pair_same
connect -set slot_count_old u_old.slot_count
connect -set slot_count_new u_new.slot_count
connect -set ref_valid_old u_old.ref_valid
connect -set ref_valid_new u_new.ref_valid
connect -set ref_time_old u_old.ref_time
connect -set ref_time_new u_new.ref_time
connect -set merged_valid_old u_old.merged_valid
connect -set merged_valid_new u_new.merged_valid
connect -set merged_record_old u_old.merged_record
connect -set merged_record_new u_new.merged_record
connect -set floor_old u_old.floor
connect -set floor_new u_new.floor
connect -set floor_valid_old u_old.floor_valid
connect -set floor_valid_new u_new.floor_valid
connect -set timed_out_old u_old.timed_out
connect -set timed_out_new u_new.timed_out
connect -set empty_count_old u_old.empty_count
connect -set empty_count_new u_new.empty_count
connect -set taken_inc_old u_old.taken_inc
connect -set taken_inc_new u_new.taken_inc
connect -set late_inc_old u_old.late_inc
connect -set late_inc_new u_new.late_inc
connect -set disabled_inc_old u_old.disabled_inc
connect -set disabled_inc_new u_new.disabled_inc
connect -set port_active_old u_old.port_active
connect -set port_active_new u_new.port_active
