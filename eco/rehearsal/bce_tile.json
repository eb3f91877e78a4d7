{
  "top": "bce_tile",
  "files": ["build/rehearsal/rtl/bce_pkg.sv", "build/rehearsal/rtl/bce_sync.sv", "build/rehearsal/rtl/bce_clock_gate.sv",
            "build/rehearsal/rtl/bce_ring_segment.sv", "build/rehearsal/rtl/bce_config_stage.sv",
            "build/rehearsal/rtl/bce_tile_links.sv", "build/rehearsal/rtl/bce_block_store.sv",
            "build/rehearsal/rtl/bce_bounds.sv", "build/rehearsal/rtl/bce_quantizer.sv",
            "build/rehearsal/rtl/bce_error_path.sv", "build/rehearsal/rtl/bce_tile_best.sv",
            "build/rehearsal/rtl/bce_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
             {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_in", "active": "high", "sync": true},
  "more_resets": [{"port": "ring_rst_in", "active": "high", "sync": true}],
  "bench": {"top": "bce_tb",
            "files": ["build/rehearsal/rtl/bce_sram_128x64.sv", "build/rehearsal/rtl/bce_pixel_port.sv",
                      "build/rehearsal/rtl/bce_addr_fifo.sv", "build/rehearsal/rtl/bce_feeder.sv",
                      "build/rehearsal/rtl/bce_ring_top.sv", "build/rehearsal/rtl/bce_epoch.sv",
                      "build/rehearsal/rtl/bce_one_region_map.sv", "build/rehearsal/rtl/bce_one_region_store.sv",
                      "build/rehearsal/rtl/bce_one_region_bounds.sv", "build/rehearsal/rtl/bce_one_region_quantize.sv",
                      "build/rehearsal/rtl/bce_one_region_unquantize.sv", "build/rehearsal/rtl/bce_one_region_lane.sv",
                      "build/rehearsal/rtl/bce_one_region.sv", "build/rehearsal/rtl/bce_packer.sv",
                      "build/rehearsal/rtl/bce_output_buffer.sv", "build/rehearsal/rtl/bce_block_port.sv",
                      "build/rehearsal/rtl/bce_top.sv", "tb/bce_port_checker.sv", "tb/bce_tb.sv"],
            "inc": [],
            "data": ["tests/cases", "eco/rehearsal/case"],
            "instance": "dut.u_tile_0",
            "plusargs": ["+test=workload", "+test=stalls", "+test=configs", "+test=update_traffic",
                         "+test=update_stalled", "+test=clk_reset", "+test=ring_reset", "+test=both_resets",
                         "+test=random_start +verilator+rand+reset+2",
                         "+test=signed_steps", "+test=late_starts"]},
  "spec": "doc/specification.rst",
  "model": "build/rehearsal/model/bce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/bce_tile.mk", "sdc": ["constraints/bce_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
