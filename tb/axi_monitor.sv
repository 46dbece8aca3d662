// Fabric port monitor

module axi_monitor
  import billow_bench_pkg::*;
(
  input  logic         clk,
  input  longint       edge_cycle,
  input  logic         edge_reset,
  input  logic         edge_idle,
  input  logic         edge_run,
  input  logic         edge_first,
  input  logic         first_cycle_check,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rready
);

  logic [49:0] aw_sample;
  logic awvalid_sample;
  logic awready_sample;
  logic [144:0] w_sample;
  logic wvalid_sample;
  logic wready_sample;
  logic bready_sample;
  logic [49:0] ar_sample;
  logic arvalid_sample;
  logic arready_sample;
  logic rready_sample;

  bit aw_waiting;
  bit w_waiting;
  bit ar_waiting;
  logic [49:0] aw_held;
  logic [144:0] w_held;
  logic [49:0] ar_held;

  initial begin
    aw_sample = '0;
    awvalid_sample = 1'b0;
    awready_sample = 1'b0;
    w_sample = '0;
    wvalid_sample = 1'b0;
    wready_sample = 1'b0;
    bready_sample = 1'b0;
    ar_sample = '0;
    arvalid_sample = 1'b0;
    arready_sample = 1'b0;
    rready_sample = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    aw_held = '0;
    w_held = '0;
    ar_held = '0;
  end

  always @(negedge clk) begin
    aw_sample <= {awid, awaddr, awlen};
    awvalid_sample <= awvalid;
    awready_sample <= awready;
    w_sample <= {wdata, wstrb, wlast};
    wvalid_sample <= wvalid;
    wready_sample <= wready;
    bready_sample <= bready;
    ar_sample <= {arid, araddr, arlen};
    arvalid_sample <= arvalid;
    arready_sample <= arready;
    rready_sample <= rready;
  end

  // Check that a channel waiting for ready holds its valid and payload
  function automatic void check_held(string channel, bit waiting, logic valid,
                                    logic [144:0] payload, logic [144:0] previous);
    if (waiting && !edge_reset) begin
      if (valid !== 1'b1)
        fail($sformatf("cycle %0d: %s withdrew valid before ready", edge_cycle, channel));
      if (payload !== previous)
        fail($sformatf("cycle %0d: %s changed its payload while waiting", edge_cycle, channel));
    end
  endfunction

  always @(posedge clk) begin

    // Check for unknown control outputs once reset has acted
    if (edge_idle || edge_run) begin
      if ($isunknown({awvalid_sample, wvalid_sample, arvalid_sample, bready_sample, rready_sample}))
        fail($sformatf("cycle %0d: fabric valid or ready unknown (aw %b w %b ar %b b %b r %b)",
                       edge_cycle, awvalid_sample, wvalid_sample, arvalid_sample, bready_sample,
                       rready_sample));
    end
    if (edge_run) begin
      if (awvalid_sample === 1'b1 && $isunknown(aw_sample))
        fail($sformatf("cycle %0d: write address unknown", edge_cycle));
      if (wvalid_sample === 1'b1 && $isunknown(w_sample[16:0]))
        fail($sformatf("cycle %0d: WSTRB or WLAST unknown", edge_cycle));
      if (arvalid_sample === 1'b1 && $isunknown(ar_sample))
        fail($sformatf("cycle %0d: read address unknown", edge_cycle));
    end

    // Check that every port is idle between reset and the units leaving it
    if (edge_idle && {awvalid_sample, wvalid_sample, arvalid_sample, bready_sample, rready_sample} !== 5'b0)
      fail($sformatf("cycle %0d: fabric port active during reset (awvalid %b wvalid %b arvalid %b bready %b rready %b)",
                     edge_cycle, awvalid_sample, wvalid_sample, arvalid_sample, bready_sample,
                     rready_sample));

    // Check that responses and read data are always taken outside reset
    if (edge_run && !edge_reset) begin
      if (bready_sample !== 1'b1)
        fail($sformatf("cycle %0d: fab_bready low outside reset", edge_cycle));
      if (rready_sample !== 1'b1)
        fail($sformatf("cycle %0d: fab_rready low outside reset", edge_cycle));
    end

    // Check the ready offered to the block in the first cycle out of reset
    if (first_cycle_check && edge_first) begin
      if ({awready_sample, wready_sample, arready_sample} !== 3'b111)
        fail($sformatf("cycle %0d: fabric ready not offered in the first cycle after reset",
                       edge_cycle));
      $display("cycle %0d: fabric handshakes open in the first cycle after reset", edge_cycle);
    end

    // Check that waiting channels are held
    check_held("write address", aw_waiting, awvalid_sample, 145'(aw_sample), 145'(aw_held));
    check_held("write data", w_waiting, wvalid_sample, w_sample, w_held);
    check_held("read address", ar_waiting, arvalid_sample, 145'(ar_sample), 145'(ar_held));
    aw_waiting = edge_run && !edge_reset && awvalid_sample === 1'b1 && awready_sample !== 1'b1;
    w_waiting = edge_run && !edge_reset && wvalid_sample === 1'b1 && wready_sample !== 1'b1;
    ar_waiting = edge_run && !edge_reset && arvalid_sample === 1'b1 && arready_sample !== 1'b1;
    aw_held = aw_sample;
    w_held = w_sample;
    ar_held = ar_sample;
  end

endmodule
