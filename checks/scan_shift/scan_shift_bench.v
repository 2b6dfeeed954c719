`timescale 1ns/1ps

module scan_shift_bench #(
  parameter CHAINS = 8,
  parameter LENGTHS = "chain_lengths.hex",
  parameter MAX_LENGTH = 1024,
  parameter EXTRA = 64,
  parameter SEED = 1,
  parameter TILES = 0,
  parameter TILE_CHAINS = 1
) (
  output reg               clk,
  output wire              scan_en,
  output reg  [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  reg [15:0] length [0:CHAINS-1];
  reg [CHAINS-1:0] pattern [0:MAX_LENGTH+EXTRA-1];
  integer mismatches [0:CHAINS-1];
  integer shortest;
  integer longest;
  integer cycles;
  integer chain;
  integer cycle;
  integer seed;
  integer errors;
  reg expected;
  reg [31:0] draw;
  reg [CHAINS-1:0] word;

  assign scan_en = 1'b1;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    scan_in = {CHAINS{1'b0}};

    // chain lengths, one a line by chain index
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = 16'hxxxx;
    $readmemh(LENGTHS, length);
    shortest = MAX_LENGTH;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^length[chain] === 1'bx || length[chain] == 0) begin
        $display("scan shift: no length for chain %0d in %s", chain, LENGTHS);
        $fatal(1);
      end
      if (length[chain] < shortest)
        shortest = length[chain];
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
    end
    if (longest > MAX_LENGTH) begin
      $display("scan shift: a chain of %0d flops is longer than %0d", longest, MAX_LENGTH);
      $fatal(1);
    end
    cycles = longest + EXTRA;
    seed = SEED;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        draw = $random(seed);
        word[chain] = draw[16];
      end
      pattern[cycle] = word;
    end

    // at the falling edge of cycle n, scan_out shows the bit that went in at cycle
    // n - length, inverted when the length is odd because every stage runs QN to SI
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = pattern[cycle - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("scan shift: chain %0d (%0d flops) first mismatch in cycle %0d: scan_out %b, expected %b",
                       chain, length[chain], cycle, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    // summary
    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0) begin
        if (chain < TILES * TILE_CHAINS)
          $display("scan shift: chain %0d broken (tile %02d chain %0d), %0d of %0d bits wrong", chain,
                   chain / TILE_CHAINS, chain % TILE_CHAINS, mismatches[chain], cycles - length[chain]);
        else if (TILES > 0)
          $display("scan shift: chain %0d broken (top chain %0d), %0d of %0d bits wrong", chain,
                   chain - TILES * TILE_CHAINS, mismatches[chain], cycles - length[chain]);
        else
          $display("scan shift: chain %0d broken, %0d of %0d bits wrong", chain, mismatches[chain],
                   cycles - length[chain]);
        errors = errors + 1;
      end
    end
    if (errors != 0) begin
      $display("scan shift: FAILED on %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $display("scan shift: passed, %0d chains of %0d to %0d flops, %0d cycles", CHAINS, shortest, longest, cycles);
    $finish;
  end

endmodule
