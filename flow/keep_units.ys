# Per-engine copies of the window and bank timing
#
# Every engine derives its schedule from the same window start and event bank,
# so without this opt_merge folds the twelve copies of each timing register
# into one. At f461662 one merged flop (tests_load) drove 6,540 clock enables
# in all twelve engines across the die. A keep on the flops leaves each engine
# and port with its own copy, and the logic behind them stays local too.
setattr -set keep 1 w:*.u_engine.start_delay %ci1:+[Q] w:* %d
setattr -set keep 1 w:*_port.active w:*_port.step %u w:*_port.live %u %ci1:+[Q] w:* %d
setattr -set keep 1 w:*.u_calc.s?_bank %ci1:+[Q] w:* %d

# Reset and sweep copies
# The engine resets and the counter groups' sweep, strobe and reset copies
# have the same inputs as their originals, and are kept apart the same way.
setattr -set keep 1 w:*.g_slice_reset*.copy %ci1:+[Q] w:* %d
setattr -set keep 1 w:*.g_engine*.win_start w:*.g_engine*.win_bank %u w:*.g_engine*.win_live %u %ci1:+[Q] w:* %d
setattr -set keep 1 w:*.sweep_copy w:*.snapshot_copy %u w:*.clear_copy %u w:*.rst_copy %u %ci1:+[Q] w:* %d

# Per-unit copies of the table write bus and of the release and slot-buffer
# timing
# Each engine and tagger registers the table write bus for itself, behind one
# register per engine row and per side of taggers, and every
# link and slot buffer derives its slot counters from the timeline phase. Run
# 76 had one merged flop of each driving all twelve engines, all six links
# or all six slot buffers across the die.
setattr -set keep 1 w:*.g_engine*.table_* w:*.g_tagger*.table_* %u %ci1:+[Q] w:* %d
setattr -set keep 1 w:u_core.tw_row w:u_core.tw_row_sel %u w:u_core.tw_side %u w:u_core.tw_side_sel %u %ci1:+[Q] w:* %d
setattr -set keep 1 w:*.u_link.read_valid_? w:*.u_link.read_slot_? %u w:*.u_link.exam_event %u %ci1:+[Q] w:* %d
setattr -set keep 1 w:*.u_slots.write_slot w:*.u_slots.read_slot %u w:*.u_slots.bypass %u w:*.u_slots.load %u %ci1:+[Q] w:* %d

# Reset copies and the mergers' ready decode
# The pipeline reset copies share their terms with pipe_rst and the engines'
# slice resets, the core reset copies are one synchronizer stage, and both
# mergers decode the ready phase from the same transmit region word.
setattr -set keep 1 w:u_core.pipe_rst w:u_core.g_link_reset*.pipe_rst_copy %u w:u_core.g_merger_reset*.pipe_rst_copy %u w:u_core.pipe_rst_bcast %u %ci1:+[Q] w:* %d
setattr -set keep 1 w:u_core.u_merger_?.ready_now %ci1:+[Q] w:* %d
setattr -set keep 1 w:u_resets.u_core.g_copy*.copy %ci1:+[Q] w:* %d
setattr -set keep 1 w:*.u_counters.bank_rst %ci1:+[Q] w:* %d
setattr -set keep 1 w:u_core.u_host.timeline_arm w:u_core.u_host.timeline_arm_spy %u %ci1:+[Q] w:* %d

# Timeline copies
# The timeline word goes through one register per region and one per unit.
# All of them have the same input, and the unit copies are what keeps each
# unit's schedule decodes inside the unit.
setattr -set keep 1 w:*.tl_region w:*.tl_core %u w:*.tl_merger %u w:*.tl_spy %u w:*.tl_host %u %ci1:+[Q] w:* %d
setattr -set keep 1 w:*.u_link.tl_now w:*.u_slots.tl_phase %u w:u_core.phase_odd %u %ci1:+[Q] w:* %d
select -assert-min 300 a:keep w:* %d
