{
  "top": "path_slice",
  "files": [
    "rtl/polar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_collar.sv",
    "rtl/slice_address_map.sv",
    "rtl/slice_closing.sv",
    "rtl/slice_command_pipe.sv",
    "rtl/slice_fg_element.sv",
    "rtl/slice_fg_array.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/slice_llr_bank.sv",
    "rtl/slice_u_transform.sv",
    "rtl/slice_partial_sums.sv",
    "rtl/slice_batch_sort.sv",
    "rtl/slice_min8_merge.sv",
    "rtl/slice_special_node.sv",
    "rtl/path_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "polar_decoder_tb",
    "files": [
      "rtl/clear_register.sv",
      "rtl/crossbar.sv",
      "rtl/sram_1r1w_128x64.sv",
      "rtl/lm_channel_buffer.sv",
      "rtl/lm_chunk_track.sv",
      "rtl/lm_codeword_control.sv",
      "rtl/lm_candidates.sv",
      "rtl/lm_path_state.sv",
      "rtl/lm_sequencer.sv",
      "rtl/lm_sorter.sv",
      "rtl/lm_core.sv",
      "rtl/lm_desc_intake.sv",
      "rtl/lm_llr_intake.sv",
      "rtl/lm_mask_store.sv",
      "rtl/lm_mbist_gate.sv",
      "rtl/lm_node_builder.sv",
      "rtl/lm_output.sv",
      "rtl/lm_crc11.sv",
      "rtl/lm_survivor.sv",
      "rtl/sram_1rw_256x32.sv",
      "rtl/list_manager.sv",
      "rtl/mbist_sequencer.sv",
      "rtl/output_buffer.sv",
      "rtl/register_file.sv",
      "rtl/sync_2ff.sv",
      "rtl/register_port.sv",
      "rtl/reset_sync.sv",
      "rtl/polar_decoder.sv",
      "tb/polar_decoder_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=mixed,refuse_lead",
      "+test=backpressure",
      "+test=regport",
      "+test=mbist_idle",
      "+test=mbist_busy,mbist_hold",
      "+test=mbist_fault",
      "+test=reset_decoder",
      "+test=reset_register",
      "+test=reset_both",
      "+test=reset_random",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/polar_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/path_slice/config.mk",
    "sdc": [
      "constraints/path_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
