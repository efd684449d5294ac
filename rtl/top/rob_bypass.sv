module rob_bypass (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [95:0] in_hdr,
  output logic        room,

  output logic        head_valid,
  output logic [95:0] head_hdr,
  input  logic        head_take,
  output logic        empty,

  input  logic        mbist_enable,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [4:0]  mbist_address,
  input  logic        mbist_data,
  output logic [137:0] mbist_read_data
);

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  stored;
  logic        read_valid;
  logic        read_move;
  logic        read_issue;
  logic [45:0] read_data [3];
  logic [95:0] read_hdr;

  assign read_move  = read_valid & (!head_valid | head_take);
  assign read_issue = (stored != 6'd0) & (!read_valid | read_move);

  // room comes from a count register rather than a pointer difference, because it gates the peer table enable.
  // Three writes can still land after a header is let into the peer table stage.
  assign room = stored <= 6'd29;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    rob_sram_32x46 u_buffer (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_issue),
      .read_address  (read_pointer[4:0]),
      .read_data     (read_data[m]),
      .write_enable  (in_valid),
      .write_address (write_pointer[4:0]),
      .write_data    ({14'd0, in_hdr[32*m+31:32*m]}),
      .write_mask    ({46{1'b1}}),
      .mbist_enable  (mbist_enable),
      .mbist_read    (mbist_read),
      .mbist_write   (mbist_write),
      .mbist_address (mbist_address),
      .mbist_data    (mbist_data)
    );

    assign read_hdr[32*m+31:32*m] = read_data[m][31:0];
  end

  assign mbist_read_data = {read_data[2], read_data[1], read_data[0]};

  // pointers and prefetch
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored        <= 6'd0;
      read_valid    <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + 6'(in_valid) - 6'(read_issue);
      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (read_move) begin
        read_valid <= 1'b0;
      end
      if (!head_valid || head_take) begin
        head_valid <= read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_take) begin
      head_hdr <= read_hdr;
    end
  end

  assign empty = (stored == 6'd0) & !read_valid;

endmodule
