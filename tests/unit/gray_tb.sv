// Pointer code test

`timescale 1ns/1ps

module gray_tb;

  // Elastic-buffer depths 8 to 24 and the transmit FIFO rows.
  localparam int COUNT = 10;
  localparam int DEPTHS [COUNT] = '{8, 10, 12, 14, 16, 18, 20, 22, 24, pob_pkg::TX_ROWS};

  logic clk = 1'b0;
  logic clear = 1'b1;
  logic step = 1'b0;
  bit binary;
  int errors = 0;
  int done = 0;

  always #1 clk = ~clk;

  for (genvar k = 0; k < COUNT; k++) begin : g_depth
    localparam int DEPTH = DEPTHS[k];
    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int CODE_BITS = INDEX_BITS + 1;
    localparam string NAME = (k == COUNT - 1) ? "transmit rows" : "buffer depth ";

    logic [INDEX_BITS-1:0] addr;
    logic                  lap;
    logic [CODE_BITS-1:0]  code;
    logic [INDEX_BITS-1:0] decoded_addr;
    logic                  decoded_lap;

    pob_gray_ptr #(.DEPTH(DEPTH)) u_ptr (
      .clk(clk),
      .clear(clear),
      .step(step),
      .addr(addr),
      .lap(lap),
      .code(code)
    );

    pob_gray_decode #(.DEPTH(DEPTH)) u_decode (
      .code(code),
      .addr(decoded_addr),
      .lap(decoded_lap)
    );

    // observed value: the pointer code, or the plain binary position
    function automatic logic [CODE_BITS-1:0] observed();
      if (binary) begin
        return CODE_BITS'(lap ? DEPTH + int'(addr) : int'(addr));
      end
      return code;
    endfunction

    initial begin
      logic [CODE_BITS-1:0] previous;
      logic [CODE_BITS-1:0] first;
      bit seen [1 << CODE_BITS];
      int steps;
      int bad_steps;

      bad_steps = 0;
      @(negedge clear);
      @(negedge clk);
      previous = observed();
      first = previous;
      seen[previous] = 1'b1;

      // walk two full wraps, one step at a time
      for (steps = 1; steps <= 4 * DEPTH; steps++) begin
        @(negedge clk);
        if ($countones(observed() ^ previous) != 1) begin
          bad_steps++;
          if (bad_steps <= 3) begin
            $display("  depth %0d: step %0d changes %0d bits (%b -> %b)", DEPTH, steps,
                     $countones(observed() ^ previous), previous, observed());
          end
        end
        if ({decoded_lap, decoded_addr} != {lap, addr}) begin
          bad_steps++;
          $display("  depth %0d: step %0d decodes to lap %0d entry %0d, expected lap %0d entry %0d",
                   DEPTH, steps, decoded_lap, decoded_addr, lap, addr);
        end
        if (steps < 2 * DEPTH && seen[observed()]) begin
          bad_steps++;
          $display("  depth %0d: step %0d repeats value %b within one wrap", DEPTH, steps, observed());
        end
        if (steps % (2 * DEPTH) == 0 && observed() != first) begin
          bad_steps++;
          $display("  depth %0d: no return to the start after %0d steps", DEPTH, steps);
        end
        seen[observed()] = 1'b1;
        previous = observed();
      end

      if (bad_steps == 0) begin
        $display("%s %2d: %0d steps over two wraps, one bit per step", NAME, DEPTH, 4 * DEPTH);
      end else begin
        $display("%s %2d: %0d bad steps", NAME, DEPTH, bad_steps);
      end
      errors += bad_steps;
      done++;
    end
  end

  // drive one step per cycle
  initial begin
    binary = $test$plusargs("binary");
    if (binary) begin
      $display("checking the plain binary position instead of the pointer code");
    end
    repeat (3) @(negedge clk);
    clear = 1'b0;
    step = 1'b1;
    wait (done == COUNT);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: pointer code over %0d depths", COUNT);
    $finish;
  end

  initial begin
    #10000;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
