module rob_arrival (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_sync_n,

  input  logic        arr_valid,
  input  logic [95:0] arr_hdr,
  output logic        arr_ready,

  input  logic        accept_enable,
  output logic        head_valid,
  output logic [95:0] head_hdr,
  input  logic        head_take,
  output logic        quiet
);

  logic        ready_q;
  logic        skid_valid;
  logic [95:0] skid_hdr;
  logic        accept;
  logic        head_free;
  logic        skid_next;

  assign accept    = arr_valid & ready_q;
  assign head_free = !head_valid | head_take;
  assign skid_next = !head_free & (skid_valid | accept);

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      ready_q    <= accept_enable & !skid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_hdr <= skid_valid ? skid_hdr : arr_hdr;
    end
    if (!skid_valid) begin
      skid_hdr <= arr_hdr;
    end
  end

  // the synchronizer output drops asynchronously, so arr_ready is low from the moment rst_n is asserted
  assign arr_ready = ready_q & reset_sync_n;

  assign quiet = !head_valid & !skid_valid & !ready_q;

endmodule
