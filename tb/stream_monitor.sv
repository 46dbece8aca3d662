// Blender port monitor

module stream_monitor
  import billow_bench_pkg::*;
(
  input  logic        clk,
  input  longint      edge_cycle,
  input  logic        edge_reset,
  input  logic        edge_idle,
  input  logic        edge_run,
  input  logic        edge_first,
  input  logic        first_cycle_check,
  input  logic        finish,
  input  logic [3:0]  in_valid,
  input  logic [3:0]  in_ready,
  input  logic [3:0]  out_valid,
  input  logic [3:0]  out_ready,
  input  logic [3:0]  out_sof,
  input  logic [55:0] out_data,
  input  logic        stat_valid,
  input  logic        stat_ref,
  input  logic [13:0] stat_frame,
  output logic        done
);

  logic [3:0] in_valid_sample;
  logic [3:0] in_ready_sample;
  logic [3:0] out_valid_sample;
  logic [3:0] out_ready_sample;
  logic [3:0] out_sof_sample;
  logic [55:0] out_data_sample;
  logic stat_valid_sample;
  logic stat_ref_sample;
  logic [13:0] stat_frame_sample;

  bit [3:0] waiting;
  bit [14:0] waiting_word [STREAMS];
  int first_cycles_checked;

  initial begin
    done = 1'b0;
    in_valid_sample = '0;
    in_ready_sample = '0;
    out_valid_sample = '0;
    out_ready_sample = '0;
    out_sof_sample = '0;
    out_data_sample = '0;
    stat_valid_sample = 1'b0;
    stat_ref_sample = 1'b0;
    stat_frame_sample = '0;
    waiting = '0;
    foreach (waiting_word[i])
      waiting_word[i] = '0;
    first_cycles_checked = 0;
  end

  always @(negedge clk) begin
    in_valid_sample <= in_valid;
    in_ready_sample <= in_ready;
    out_valid_sample <= out_valid;
    out_ready_sample <= out_ready;
    out_sof_sample <= out_sof;
    out_data_sample <= out_data;
    stat_valid_sample <= stat_valid;
    stat_ref_sample <= stat_ref;
    stat_frame_sample <= stat_frame;
  end

  always @(posedge clk) begin
    bit [14:0] word;

    // Check for unknown control outputs once reset has acted
    if (edge_idle || edge_run) begin
      if ($isunknown(in_ready_sample))
        fail($sformatf("cycle %0d: bl_in_ready is unknown (%b)", edge_cycle, in_ready_sample));
      if ($isunknown(out_valid_sample))
        fail($sformatf("cycle %0d: bl_out_valid is unknown (%b)", edge_cycle, out_valid_sample));
      if ($isunknown(stat_valid_sample))
        fail($sformatf("cycle %0d: bl_stat_valid is unknown", edge_cycle));
    end
    if (edge_run) begin
      if (stat_valid_sample === 1'b1 && $isunknown({stat_ref_sample, stat_frame_sample}))
        fail($sformatf("cycle %0d: frame status is unknown", edge_cycle));
      for (int i = 0; i < STREAMS; i++)
        if (out_valid_sample[i] === 1'b1 && $isunknown({out_sof_sample[i], out_data_sample[14 * i +: 14]}))
          fail($sformatf("cycle %0d: output stream %0d pixel is unknown", edge_cycle, i));
    end

    // Check that every port is idle between reset and the units leaving it
    if (edge_idle) begin
      if (in_ready_sample !== 4'b0000)
        fail($sformatf("cycle %0d: bl_in_ready %b during reset", edge_cycle, in_ready_sample));
      if (out_valid_sample !== 4'b0000)
        fail($sformatf("cycle %0d: bl_out_valid %b during reset", edge_cycle, out_valid_sample));
      if (stat_valid_sample !== 1'b0)
        fail($sformatf("cycle %0d: bl_stat_valid high during reset", edge_cycle));
    end

    // Check that a waiting output pixel is held
    for (int i = 0; i < STREAMS; i++) begin
      word = {out_sof_sample[i], out_data_sample[14 * i +: 14]};
      if (waiting[i] && !edge_reset) begin
        if (out_valid_sample[i] !== 1'b1)
          fail($sformatf("cycle %0d: output stream %0d withdrew valid before ready", edge_cycle, i));
        if (word !== waiting_word[i])
          fail($sformatf("cycle %0d: output stream %0d changed its pixel from 0x%04h to 0x%04h while waiting",
                         edge_cycle, i, waiting_word[i], word));
      end
      waiting[i] = edge_run && !edge_reset && out_valid_sample[i] === 1'b1 && out_ready_sample[i] !== 1'b1;
      waiting_word[i] = word;
    end

    // Check a transfer on every stream in the first cycle out of reset
    if (first_cycle_check && edge_first) begin
      for (int i = 0; i < STREAMS; i++) begin
        if (in_valid_sample[i] !== 1'b1)
          fail($sformatf("cycle %0d: input stream %0d has no word to offer in the first cycle after reset",
                         edge_cycle, i));
        if (in_ready_sample[i] !== 1'b1)
          fail($sformatf("cycle %0d: input stream %0d not ready in the first cycle after reset",
                         edge_cycle, i));
        if (out_ready_sample[i] !== 1'b1)
          fail($sformatf("cycle %0d: output stream %0d ready not offered in the first cycle after reset",
                         edge_cycle, i));
      end
      first_cycles_checked++;
      $display("cycle %0d: all four input streams transferred in the first cycle after reset %0d",
               edge_cycle, first_cycles_checked);
    end

    if (finish && !done) begin
      if (first_cycle_check && first_cycles_checked < 2)
        fail($sformatf("first cycle checked after %0d reset, the run needs two (power-on and a reset point in the case)",
                       first_cycles_checked));
      done <= 1'b1;
    end
  end

endmodule
