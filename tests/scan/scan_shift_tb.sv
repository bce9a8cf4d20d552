// Scan shift of the routed netlists: a pattern through every chain, then scan_en falls
`timescale 1ns/10ps

module scan_shift_tb;

  localparam time HALF_PERIOD = 20ns;
  localparam int EXTRA_BITS = 64;
  localparam int CAPTURE_CYCLES = 16;
  localparam int SETTLE_EDGES = 5;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;

  wire         pready;
  wire         pslverr;
  wire  [31:0] prdata;
  wire  [3:0]  evt_ready;
  wire  [3:0]  rel_valid;
  wire  [9:0]  rel_data [4];

  draba_cqm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (12'd0),
    .pwdata      (32'd0),
    .pstrb       (4'd0),
    .pprot       (3'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .evt0_valid  (1'b0),
    .evt0_data   (28'd0),
    .evt0_ready  (evt_ready[0]),
    .evt1_valid  (1'b0),
    .evt1_data   (28'd0),
    .evt1_ready  (evt_ready[1]),
    .evt2_valid  (1'b0),
    .evt2_data   (28'd0),
    .evt2_ready  (evt_ready[2]),
    .evt3_valid  (1'b0),
    .evt3_data   (28'd0),
    .evt3_ready  (evt_ready[3]),
    .rel0_valid  (rel_valid[0]),
    .rel0_data   (rel_data[0]),
    .rel0_credit (1'b0),
    .rel1_valid  (rel_valid[1]),
    .rel1_data   (rel_data[1]),
    .rel1_credit (1'b0),
    .rel2_valid  (rel_valid[2]),
    .rel2_data   (rel_data[2]),
    .rel2_credit (1'b0),
    .rel3_valid  (rel_valid[3]),
    .rel3_data   (rel_data[3]),
    .rel3_credit (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain lengths and reset probes traced from the netlists
  `include "chains.svh"

  // Both clocks run in phase at 25 MHz, so chain 9 on pclk shifts with the others.
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD pclk = ~pclk;

  // reset watch
  int  edges = 0;
  bit  watching = 1'b0;
  int  reset_faults = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges == SETTLE_EDGES) watching <= 1'b1;
  end

  always @(reset_probe or watching) begin
    if (watching) begin
      for (int probe = 0; probe < RESET_PROBES; probe++) begin
        if (reset_probe[probe] !== 1'b1) begin
          reset_faults++;
          $error("%t: reset synchronizer %s output is %b with rst_n and presetn high (scan_en %b)",
                 $realtime, RESET_NAMES[probe], reset_probe[probe], scan_en);
        end
      end
    end
  end

  // shift
  bit          sent [CHAINS][$];
  int unsigned state [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          longest;
  int          cycles;

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 1);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (CHAIN_FLOPS[chain] > longest) longest = CHAIN_FLOPS[chain];
    end
    cycles = longest + EXTRA_BITS;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at 25 MHz", CHAINS, longest, cycles);

    // The reset synchronizers start at X and load 1 within four edges, the table
    // reset's two edges after the core reset's. A flop whose reset is still X would
    // lose the first bits, so the pattern starts once they settle.
    wait (watching);

    // Drive at the falling edge and compare there, after the rising edge has shifted.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = CHAIN_FLOPS[chain];
        if (cycle >= length) begin
          logic expected;
          expected = sent[chain][cycle - length] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $error("%t: scan_out[%0d] is %b after %0d shifts, expected %b (bit %0d of scan_in[%0d])",
                     $realtime, chain, scan_out[chain], cycle, expected, cycle - length, chain);
          end
        end
      end
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bit value;
          value = next_bit(chain);
          sent[chain].push_back(value);
          scan_in[chain] = value;
        end
      end
    end

    // capture: scan_en falls with both resets held high
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_in[%0d] -> scan_out[%0d]: %4d flops, %4d bits compared, %0d wrong", chain, chain,
               CHAIN_FLOPS[chain], compared[chain], mismatches[chain]);
      if (compared[chain] < EXTRA_BITS) $error("scan_out[%0d]: only %0d bits compared", chain, compared[chain]);
    end
    $display("reset synchronizers: %0d watched from edge %0d to %0d cycles after scan_en fell, %0d faults",
             RESET_PROBES, SETTLE_EDGES, CAPTURE_CYCLES, reset_faults);
    if (reset_faults == 0 && mismatches.sum() == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
