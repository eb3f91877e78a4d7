{
  "top": "bce_tile",
  "files": ["rtl/bce_pkg.sv", "rtl/bce_sync.sv", "rtl/bce_clock_gate.sv", "rtl/bce_ring_segment.sv",
            "rtl/bce_config_stage.sv", "rtl/bce_tile_links.sv", "rtl/bce_block_store.sv",
            "rtl/bce_bounds.sv", "rtl/bce_quantizer.sv", "rtl/bce_error_path.sv", "rtl/bce_tile_best.sv",
            "rtl/bce_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
             {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_in", "active": "high", "sync": true},
  "more_resets": [{"port": "ring_rst_in", "active": "high", "sync": true}],
  "bench": {"top": "bce_tb",
            "files": ["rtl/bce_sram_128x64.sv", "rtl/bce_pixel_port.sv", "rtl/bce_addr_fifo.sv",
                      "rtl/bce_feeder.sv", "rtl/bce_ring_top.sv", "rtl/bce_epoch.sv", "rtl/bce_one_region_map.sv",
                      "rtl/bce_one_region_store.sv", "rtl/bce_one_region_bounds.sv",
                      "rtl/bce_one_region_quantize.sv", "rtl/bce_one_region_unquantize.sv",
                      "rtl/bce_one_region_lane.sv", "rtl/bce_one_region.sv", "rtl/bce_packer.sv",
                      "rtl/bce_output_buffer.sv", "rtl/bce_block_port.sv", "rtl/bce_top.sv",
                      "tb/bce_port_checker.sv", "tb/bce_tb.sv"],
            "inc": [],
            "data": ["tests/cases"],
            "instance": "dut.u_tile_0",
            "plusargs": ["+test=workload", "+test=stalls", "+test=configs", "+test=update_traffic",
                         "+test=update_stalled", "+test=clk_reset", "+test=ring_reset", "+test=both_resets",
                         "+test=random_start +verilator+rand+reset+2",
                         "+test=signed_steps", "+test=late_starts", "+test=update_reset_race"]},
  "spec": "doc/specification.rst",
  "model": "model/bce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/bce_tile.mk", "sdc": ["constraints/bce_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
