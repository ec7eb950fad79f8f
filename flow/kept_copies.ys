# Register copies that must stay apart after synthesis
# A keep on a register whose bits share one input does not stop synthesis
# from folding the bits into one flop, so each copy is checked by name.
select -assert-count 13 c:u_resets.u_core.g_copy*.copy_TRELLIS_FF_Q
select -assert-count 6 c:u_core.g_link_reset*.pipe_rst_copy_TRELLIS_FF_Q
select -assert-count 2 c:u_core.g_merger_reset*.pipe_rst_copy_TRELLIS_FF_Q
select -assert-count 1 c:u_core.pipe_rst_bcast_TRELLIS_FF_Q
select -assert-count 1 c:u_core.pipe_rst_TRELLIS_FF_Q
select -assert-count 1 c:u_core.pipe_rst_src_TRELLIS_FF_Q
select -assert-count 9 c:u_core.g_engine?0?.g_slice_reset*.copy_TRELLIS_FF_Q
select -assert-count 9 c:u_core.g_engine?11?.g_slice_reset*.copy_TRELLIS_FF_Q
select -assert-min 108 c:u_core.g_engine*.g_slice_reset*.copy_TRELLIS_FF_Q
select -assert-count 2 c:u_core.u_merger_?.ready_now_TRELLIS_FF_Q
select -assert-count 1 c:u_core.u_host.u_counters.bank_rst_TRELLIS_FF_Q
select -assert-count 1 c:u_core.u_host.timeline_arm_TRELLIS_FF_Q
select -assert-count 1 c:u_core.u_host.timeline_arm_spy_TRELLIS_FF_Q
