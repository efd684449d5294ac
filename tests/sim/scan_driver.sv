module scan_driver #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in,
  output logic              done
);

  int lengths [CHAINS];
  bit inverting [CHAINS];
  int errors [CHAINS];
  int longest;
  int cycle;

  // 0011 for one chain length, then zeros for one length, then ones to push the zeros out
  function automatic logic stream_bit(input int chain, input int index);
    if (index < 1) begin
      return 1'b1;
    end
    if (index <= lengths[chain]) begin
      return ((index - 1) % 4) >= 2;
    end
    if (index <= 2 * lengths[chain]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    done = 0;
    scan_in = '1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("FAIL chain %0d: no inversion given", chain);
        $finish;
      end
      lengths[chain] = length;
      inverting[chain] = invert != 0;
      errors[chain] = 0;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // bit i goes in ahead of edge i and is seen at scan_out ahead of edge i + length
    for (cycle = 1; cycle <= 3 * longest + 1; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - lengths[chain];
        if (lengths[chain] > 0 && sent >= 1 && sent <= 2 * lengths[chain]) begin
          expected = stream_bit(chain, sent) ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("FAIL chain %0d: %s bit %0d reads %b, expected %b", chain,
                       sent <= lengths[chain] ? "0011 pattern" : "zero pattern",
                       sent <= lengths[chain] ? sent : sent - lengths[chain], scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("chain %0d: not traced, not shifted", chain);
      end else if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, 0011 and zero patterns intact", chain, lengths[chain]);
      end else begin
        $display("FAIL chain %0d: %0d bits wrong", chain, errors[chain]);
      end
    end
    done = 1;
  end

endmodule
