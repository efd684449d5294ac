# Connections of the rail protection logic (eco/rail_protection_logic.v) in the routed top of release 1.0.
# Each line gives a module, its port, and where the port connects:
#   pin INSTANCE PIN   an input takes the net now on that pin; an output drives that pin instead of its net
#   net NAME           an input takes that net; an output drives a new net of that name
#   loads NET PREFIX   an output drives every pin of NET on a cell whose name begins with PREFIX
# Flops named here with the suffix of their kind are the ones that the stage adds.

# sequencer
eco_power vddr_good_n          pin u_power/u_good_sync/sync_out$_DFF_PN0_ QN
eco_power state_n[0]           pin u_power/state[0]$_SDFFE_PP0P_ QN
eco_power state_n[1]           pin u_power/state[1]$_SDFFE_PP0P_ QN
eco_power state_n[2]           pin u_power/state[2]$_SDFFE_PP0P_ QN
eco_power hold_count_n[0]      pin u_power/hold_count[0]$_SDFFE_PP0P_ QN
eco_power hold_count_n[1]      pin u_power/hold_count[1]$_SDFFE_PP0P_ QN
eco_power hold_count_n[2]      pin u_power/hold_count[2]$_SDFFE_PP0P_ QN
eco_power hold_count_n[3]      pin u_power/hold_count[3]$_SDFFE_PP0P_ QN
eco_power hold_count_n[4]      pin u_power/hold_count[4]$_SDFFE_PP0P_ QN
eco_power merge_quiet          net merge_quiet
eco_power reset                net net3727
eco_power slice_reset          pin u_power/slice_rst_n$_SDFFE_PP0P_ QN
eco_power data_clamp           pin u_power/u_data_clamp_gate A
eco_power status_clamp         pin u_power/u_status_clamp_gate A
eco_power status_clamp_n       pin u_power/status_clamp_q$_SDFFE_PP1P_ QN
eco_power reset_sync_n         net reset_sync_n
eco_power slices_on            net slices_on
eco_power rail_fault_n         pin u_power/rail_fault$_SDFFE_PP0P_ QN
eco_power fault_seen_n         pin u_power/fault_seen$_SDFF_PP0_ QN
eco_power rail_fault_clear     net rail_fault_clear
eco_power fault_counted_n      pin u_power/fault_counted$_SDFF_PP0_ QN
eco_power used_total_q_n[0]    pin u_power/used_total_q[0]$_DFF_P_ QN
eco_power used_total_q_n[1]    pin u_power/used_total_q[1]$_DFF_P_ QN
eco_power used_total_q_n[2]    pin u_power/used_total_q[2]$_DFF_P_ QN
eco_power used_total_q_n[3]    pin u_power/used_total_q[3]$_DFF_P_ QN
eco_power used_total_q_n[4]    pin u_power/used_total_q[4]$_DFF_P_ QN
eco_power used_total_q_n[5]    pin u_power/used_total_q[5]$_DFF_P_ QN
eco_power used_total_q_n[6]    pin u_power/used_total_q[6]$_DFF_P_ QN
eco_power used_total_q_n[7]    pin u_power/used_total_q[7]$_DFF_P_ QN
eco_power used_total_q_n[8]    pin u_power/used_total_q[8]$_DFF_P_ QN
eco_power used_total_q_n[9]    pin u_power/used_total_q[9]$_DFF_P_ QN
eco_power used_total_q_n[10]   pin u_power/used_total_q[10]$_DFF_P_ QN
eco_power dropped_q_n[0]       pin u_power/dropped_q[0]$_DFF_P_ QN
eco_power dropped_q_n[1]       pin u_power/dropped_q[1]$_DFF_P_ QN
eco_power dropped_q_n[2]       pin u_power/dropped_q[2]$_DFF_P_ QN
eco_power dropped_q_n[3]       pin u_power/dropped_q[3]$_DFF_P_ QN
eco_power dropped_q_n[4]       pin u_power/dropped_q[4]$_DFF_P_ QN
eco_power dropped_q_n[5]       pin u_power/dropped_q[5]$_DFF_P_ QN

eco_power state_next[0]        pin u_power/state[0]$_SDFFE_PP0P_ D
eco_power state_next[1]        pin u_power/state[1]$_SDFFE_PP0P_ D
eco_power state_next[2]        pin u_power/state[2]$_SDFFE_PP0P_ D
eco_power vddr_en_next         pin u_power/vddr_en_q$_SDFFE_PP0P_ D
eco_power slice_rst_next       pin u_power/slice_rst_n$_SDFFE_PP0P_ D
eco_power data_clamp_next      pin u_power/data_clamp_q$_SDFFE_PP1P_ D
eco_power status_clamp_next    pin u_power/status_clamp_q$_SDFFE_PP1P_ D
eco_power lost_valid_next      pin u_power/lost_valid$_SDFF_PP0_ D

eco_power lost_amount_next[0]  pin u_power/lost_amount[0]$_SDFFE_PP0P_ D
eco_power lost_amount_next[1]  pin u_power/lost_amount[1]$_SDFFE_PP0P_ D
eco_power lost_amount_next[2]  pin u_power/lost_amount[2]$_SDFFE_PP0P_ D
eco_power lost_amount_next[3]  pin u_power/lost_amount[3]$_SDFFE_PP0P_ D
eco_power lost_amount_next[4]  pin u_power/lost_amount[4]$_SDFFE_PP0P_ D
eco_power lost_amount_next[5]  pin u_power/lost_amount[5]$_SDFFE_PP0P_ D
eco_power lost_amount_next[6]  pin u_power/lost_amount[6]$_SDFFE_PP0P_ D
eco_power lost_amount_next[7]  pin u_power/lost_amount[7]$_SDFFE_PP0P_ D
eco_power lost_amount_next[8]  pin u_power/lost_amount[8]$_SDFFE_PP0P_ D
eco_power lost_amount_next[9]  pin u_power/lost_amount[9]$_SDFFE_PP0P_ D
eco_power lost_amount_next[10] pin u_power/lost_amount[10]$_SDFFE_PP0P_ D

# counts read at a fault
eco_power used_slots[0]        net used_slots_q[0]
eco_power used_slots[1]        net used_slots_q[1]
eco_power used_slots[2]        net used_slots_q[2]
eco_power used_slots[3]        net used_slots_q[3]
eco_power used_slots[4]        net used_slots_q[4]
eco_power used_slots[5]        net used_slots_q[5]
eco_power used_slots[6]        net used_slots_q[6]
eco_power used_slots[7]        net used_slots_q[7]
eco_power used_slots[8]        net used_slots_q[8]
eco_power used_slots[9]        net used_slots_q[9]
eco_power used_slots[10]       net used_slots_q[10]
eco_power used_slots[11]       net used_slots_q[11]
eco_power used_slots[12]       net used_slots_q[12]
eco_power used_slots[13]       net used_slots_q[13]
eco_power used_slots[14]       net used_slots_q[14]
eco_power used_slots[15]       net used_slots_q[15]
eco_power used_slots[16]       net used_slots_q[16]
eco_power used_slots[17]       net used_slots_q[17]
eco_power used_slots[18]       net used_slots_q[18]
eco_power used_slots[19]       net used_slots_q[19]
eco_power used_slots[20]       net used_slots_q[20]
eco_power used_slots[21]       net used_slots_q[21]
eco_power used_slots[22]       net used_slots_q[22]
eco_power used_slots[23]       net used_slots_q[23]
eco_power used_slots[24]       net used_slots_q[24]
eco_power used_slots[25]       net used_slots_q[25]
eco_power used_slots[26]       net used_slots_q[26]
eco_power used_slots[27]       net used_slots_q[27]
eco_power used_slots[28]       net used_slots_q[28]
eco_power used_slots[29]       net used_slots_q[29]
eco_power used_slots[30]       net used_slots_q[30]
eco_power used_slots[31]       net used_slots_q[31]
eco_power used_slots[32]       net used_slots_q[32]
eco_power used_slots[33]       net used_slots_q[33]
eco_power used_slots[34]       net used_slots_q[34]
eco_power used_slots[35]       net used_slots_q[35]
eco_power credit_count_n[0]    pin u_distributor/credit_count[0]$_SDFF_PP0_ QN
eco_power credit_count_n[1]    pin u_distributor/credit_count[1]$_SDFF_PP0_ QN
eco_power credit_count_n[2]    pin u_distributor/credit_count[2]$_SDFF_PP0_ QN
eco_power credit_count_n[3]    pin u_distributor/credit_count[3]$_SDFF_PP1_ QN
eco_power credit_count_n[4]    pin u_distributor/credit_count[4]$_SDFF_PP0_ QN
eco_power credit_count_n[5]    pin u_distributor/credit_count[5]$_SDFF_PP0_ QN
eco_power credit_count_n[6]    pin u_distributor/credit_count[6]$_SDFF_PP0_ QN
eco_power credit_count_n[7]    pin u_distributor/credit_count[7]$_SDFF_PP1_ QN
eco_power credit_count_n[8]    pin u_distributor/credit_count[8]$_SDFF_PP0_ QN
eco_power credit_count_n[9]    pin u_distributor/credit_count[9]$_SDFF_PP0_ QN
eco_power credit_count_n[10]   pin u_distributor/credit_count[10]$_SDFF_PP0_ QN
eco_power credit_count_n[11]   pin u_distributor/credit_count[11]$_SDFF_PP1_ QN
eco_power credit_count_n[12]   pin u_distributor/credit_count[12]$_SDFF_PP0_ QN
eco_power credit_count_n[13]   pin u_distributor/credit_count[13]$_SDFF_PP0_ QN
eco_power credit_count_n[14]   pin u_distributor/credit_count[14]$_SDFF_PP0_ QN
eco_power credit_count_n[15]   pin u_distributor/credit_count[15]$_SDFF_PP1_ QN
eco_power hold_valid_n[0]      pin u_distributor/hold_valid[0]$_SDFFE_PP0P_ QN
eco_power hold_valid_n[1]      pin u_distributor/hold_valid[1]$_SDFFE_PP0P_ QN

eco_power state_d[0]           pin u_power/state[0]$_SDFFE_PP0P_ D
eco_power state_d[1]           pin u_power/state[1]$_SDFFE_PP0P_ D
eco_power state_d[2]           pin u_power/state[2]$_SDFFE_PP0P_ D
eco_power vddr_en_d            pin u_power/vddr_en_q$_SDFFE_PP0P_ D
eco_power slice_rst_d          pin u_power/slice_rst_n$_SDFFE_PP0P_ D
eco_power data_clamp_d         pin u_power/data_clamp_q$_SDFFE_PP1P_ D
eco_power status_clamp_d       pin u_power/status_clamp_q$_SDFFE_PP1P_ D
eco_power lost_valid_d         pin u_power/lost_valid$_SDFF_PP0_ D
eco_power lost_amount_d[0]     pin u_power/lost_amount[0]$_SDFFE_PP0P_ D
eco_power lost_amount_d[1]     pin u_power/lost_amount[1]$_SDFFE_PP0P_ D
eco_power lost_amount_d[2]     pin u_power/lost_amount[2]$_SDFFE_PP0P_ D
eco_power lost_amount_d[3]     pin u_power/lost_amount[3]$_SDFFE_PP0P_ D
eco_power lost_amount_d[4]     pin u_power/lost_amount[4]$_SDFFE_PP0P_ D
eco_power lost_amount_d[5]     pin u_power/lost_amount[5]$_SDFFE_PP0P_ D
eco_power lost_amount_d[6]     pin u_power/lost_amount[6]$_SDFFE_PP0P_ D
eco_power lost_amount_d[7]     pin u_power/lost_amount[7]$_SDFFE_PP0P_ D
eco_power lost_amount_d[8]     pin u_power/lost_amount[8]$_SDFFE_PP0P_ D
eco_power lost_amount_d[9]     pin u_power/lost_amount[9]$_SDFFE_PP0P_ D
eco_power lost_amount_d[10]    pin u_power/lost_amount[10]$_SDFFE_PP0P_ D
eco_power rail_fault_d         pin u_power/rail_fault$_SDFFE_PP0P_ D
eco_power fault_seen_d         pin u_power/fault_seen$_SDFF_PP0_ D
eco_power fault_counted_d      pin u_power/fault_counted$_SDFF_PP0_ D
eco_power used_total_d[0]      pin u_power/used_total_q[0]$_DFF_P_ D
eco_power used_total_d[1]      pin u_power/used_total_q[1]$_DFF_P_ D
eco_power used_total_d[2]      pin u_power/used_total_q[2]$_DFF_P_ D
eco_power used_total_d[3]      pin u_power/used_total_q[3]$_DFF_P_ D
eco_power used_total_d[4]      pin u_power/used_total_q[4]$_DFF_P_ D
eco_power used_total_d[5]      pin u_power/used_total_q[5]$_DFF_P_ D
eco_power used_total_d[6]      pin u_power/used_total_q[6]$_DFF_P_ D
eco_power used_total_d[7]      pin u_power/used_total_q[7]$_DFF_P_ D
eco_power used_total_d[8]      pin u_power/used_total_q[8]$_DFF_P_ D
eco_power used_total_d[9]      pin u_power/used_total_q[9]$_DFF_P_ D
eco_power used_total_d[10]     pin u_power/used_total_q[10]$_DFF_P_ D
eco_power dropped_d[0]         pin u_power/dropped_q[0]$_DFF_P_ D
eco_power dropped_d[1]         pin u_power/dropped_q[1]$_DFF_P_ D
eco_power dropped_d[2]         pin u_power/dropped_q[2]$_DFF_P_ D
eco_power dropped_d[3]         pin u_power/dropped_q[3]$_DFF_P_ D
eco_power dropped_d[4]         pin u_power/dropped_q[4]$_DFF_P_ D
eco_power dropped_d[5]         pin u_power/dropped_q[5]$_DFF_P_ D
eco_power slices_wanted        loads slices_on u_power/
eco_power data_clamp_hold      pin u_power/u_data_clamp_gate A
eco_power status_clamp_hold    pin u_power/u_status_clamp_gate A

# registers
eco_regs request_word[0]       net request_word[0]
eco_regs request_word[1]       net request_word[1]
eco_regs request_word[2]       net request_word[2]
eco_regs request_word[3]       net request_word[3]
eco_regs request_word[4]       net request_word[4]
eco_regs request_word[5]       net request_word[5]
eco_regs request_word[6]       net request_word[6]
eco_regs request_word[7]       net request_word[7]
eco_regs request_word[8]       net request_word[8]
eco_regs request_word[9]       net request_word[9]
eco_regs request_valid         net request_valid
eco_regs request_write         net request_write
eco_regs request_wdata6        net request_wdata[6]
eco_regs peer_done             net peer_done
eco_regs reset                 net net3730
eco_regs rail_fault_n          pin u_power/rail_fault$_SDFFE_PP0P_ QN
eco_regs response_error_next   pin u_regs/response_error$_SDFFE_PP0P_ D
eco_regs response_rdata6_next  pin u_regs/response_rdata[6]$_SDFFE_PP0P_ D
eco_regs response_error_d      pin u_regs/response_error$_SDFFE_PP0P_ D
eco_regs response_rdata6_d     pin u_regs/response_rdata[6]$_SDFFE_PP0P_ D
eco_regs rail_fault_clear      net rail_fault_clear

# mbist
eco_mbist fault_seen_n         pin u_power/fault_seen$_SDFF_PP0_ QN
eco_mbist reset                net net3728
eco_mbist started_n            pin u_mbist/started$_SDFFE_PP0P_ QN
eco_mbist done_n               pin u_mbist/done$_SDFFE_PP0P_ QN
eco_mbist not_run_next         pin u_mbist/not_run[2]$_SDFFE_PP0P_ D
eco_mbist slice_run_next       pin u_mbist/slice_run[2]$_SDFFE_PP0P_ D
eco_mbist not_run_d            pin u_mbist/not_run[2]$_SDFFE_PP0P_ D
eco_mbist slice_run_d          pin u_mbist/slice_run[2]$_SDFFE_PP0P_ D
