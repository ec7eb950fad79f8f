rtl/common/l1tt_pkg.sv
rtl/common/spy_pkg.sv
rtl/common/cdc_sync.sv
rtl/common/cdc_fifo.sv
rtl/host/host_spi.sv
rtl/host/host_counters.sv
rtl/host/l1tt_host.sv
rtl/rx/rx_capture.sv
rtl/rx/rx_train.sv
rtl/rx/rx_link.sv
rtl/rx/timeline.sv
rtl/tagger/slot_buffer.sv
rtl/tagger/tagger.sv
rtl/engine/engine_port.sv
rtl/engine/engine_calc.sv
rtl/engine/engine_slice.sv
rtl/top/l1tt_reset_sync.sv
rtl/top/l1tt_resets.sv
rtl/top/l1tt_clocks.sv
rtl/top/l1tt_bcast_row.sv
rtl/top/l1tt_bcast.sv
rtl/top/l1tt_merger.sv
rtl/top/l1tt_tx_phase.sv
rtl/top/l1tt_tx_link.sv
rtl/top/l1tt_tx.sv
rtl/spy/spy_buffer.sv
rtl/spy/spy_core.sv
rtl/spy/spy_io.sv
rtl/spy/spy_hram.sv
rtl/top/l1tt_core.sv
rtl/top/l1tt_top.sv
sim/ecp5/CLKDIVF.sv
sim/ecp5/DELAYF.sv
sim/ecp5/DELAYG.sv
sim/ecp5/ECLKSYNCB.sv
sim/ecp5/EHXPLLL.sv
sim/ecp5/IDDRX1F.sv
sim/ecp5/ODDRX1F.sv
sim/ecp5/ODDRX2F.sv
sim/ecp5/PDPW16KD.sv
tb/unit/top/tb_top_smoke.sv
