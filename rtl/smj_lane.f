// ----------------------------------------------------------------------------
// smj_lane.f  Sources of the lane partition
// ----------------------------------------------------------------------------
rtl/common/smj_clock_gate.v
rtl/common/smj_reset_sync.v
rtl/common/smj_rf_128x64.v
rtl/common/smj_rf_64x64.v
rtl/common/smj_sram_256x64.v
rtl/common/smj_sync.v
rtl/lane/smj_credit_fifo.v
rtl/lane/smj_credit_sender.v
rtl/lane/smj_group_buffer.v
rtl/lane/smj_key_normalizer.v
rtl/lane/smj_lane.v
rtl/lane/smj_lane_reset.v
rtl/lane/smj_merge_cell_ff.v
rtl/lane/smj_merge_cell_shared.v
rtl/lane/smj_merge_cell_shared128.v
rtl/lane/smj_merge_cell_shared64.v
rtl/lane/smj_merge_cell_split.v
rtl/lane/smj_merge_control.v
rtl/lane/smj_merge_index_queue.v
rtl/lane/smj_merge_join.v
rtl/lane/smj_merge_prefetch.v
rtl/lane/smj_merge_sorter.v
rtl/lane/smj_merge_subrun.v
rtl/lane/smj_run_store.v
