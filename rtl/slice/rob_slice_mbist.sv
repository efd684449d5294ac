module rob_slice_mbist #(
  parameter int MACROS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 mbist_run,
  output logic                 mbist_done,
  output logic                 mbist_fail,

  output logic                 mbist_enable,
  output logic                 mbist_read,
  output logic                 mbist_write,
  output logic [6:0]           mbist_address,
  output logic                 mbist_data,
  input  logic [MACROS*64-1:0] read_data
);

  // March C- elements in order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int ELEMENTS = 6;

  logic       run_sample;
  logic       run_previous;
  logic       start;
  logic       sequencing;
  logic [2:0] element;
  logic [6:0] address;
  logic       last_address;
  logic       element_read;
  logic       element_write;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       check_issue;
  logic       check;
  logic       check_value;
  logic       read_pending;
  logic [1:0] drain;

  // both flops reset high, so a run request still high after reset starts nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_sample   <= 1'b1;
      run_previous <= 1'b1;
    end else begin
      run_sample   <= mbist_run;
      run_previous <= run_sample;
    end
  end

  assign start = run_sample & ~run_previous;

  always_comb begin
    element_read  = 1'b1;
    element_write = 1'b1;
    element_down  = 1'b0;
    read_value    = 1'b0;
    write_value   = 1'b1;
    case (element)
      3'd0: begin
        element_read = 1'b0;
        write_value  = 1'b0;
      end
      3'd1: begin
        read_value  = 1'b0;
        write_value = 1'b1;
      end
      3'd2: begin
        read_value  = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        element_down = 1'b1;
        read_value   = 1'b0;
        write_value  = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_value   = 1'b1;
        write_value  = 1'b0;
      end
      default: begin
        element_write = 1'b0;
        read_value    = 1'b0;
      end
    endcase
  end

  assign last_address = element_down ? (address == 7'd0) : (address == 7'd127);

  // one address per cycle: a read and a write of one word on one edge return the old word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing   <= 1'b0;
      mbist_enable <= 1'b0;
      mbist_read   <= 1'b0;
      mbist_write  <= 1'b0;
      check_issue  <= 1'b0;
      check        <= 1'b0;
      drain        <= '0;
      mbist_done   <= 1'b0;
      mbist_fail   <= 1'b0;
      element      <= '0;
      address      <= '0;
    end else begin
      mbist_read  <= sequencing & element_read;
      mbist_write <= sequencing & element_write;
      check_issue <= sequencing & element_read;
      check       <= check_issue;

      if (start) begin
        sequencing   <= 1'b1;
        mbist_enable <= 1'b1;
        mbist_done   <= 1'b0;
        mbist_fail   <= 1'b0;
        element      <= '0;
        address      <= '0;
      end else if (sequencing) begin
        if (last_address) begin
          if (element == 3'(ELEMENTS - 1)) begin
            sequencing <= 1'b0;
            drain      <= 2'd3;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
          end
        end else begin
          address <= element_down ? address - 7'd1 : address + 7'd1;
        end
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1) begin
          mbist_done   <= 1'b1;
          mbist_enable <= 1'b0;
        end
      end else if (!run_sample) begin
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end

      if (check && read_data != {(MACROS * 64){check_value}}) begin
        mbist_fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mbist_address <= address;
    mbist_data    <= write_value;
    read_pending  <= read_value;
    check_value   <= read_pending;
  end

endmodule
