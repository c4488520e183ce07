// Completion port rules
module completion_port_check #(
  parameter int STREAMS     = 8,
  parameter int LENGTH_BITS = 13
) (
  input  logic                           core_clk,
  input  logic                           core_reset,
  input  logic [STREAMS-1:0]             completion_post,
  input  logic [STREAMS-1:0]             completion_slot,
  input  logic [32*STREAMS-1:0]          completion_page_id,
  input  logic [8*STREAMS-1:0]           completion_status,
  input  logic [LENGTH_BITS*STREAMS-1:0] completion_length,
  input  logic [32*STREAMS-1:0]          completion_crc,
  input  logic [STREAMS-1:0]             completion_taken,
  input  logic [2*STREAMS-1:0]           output_slot_free,
  output int                             violations
);

  localparam int WORD_BITS = 32 + 8 + LENGTH_BITS + 32 + 1;

  logic [STREAMS-1:0]                post_before = '0;
  logic [STREAMS-1:0]                outstanding = '0;
  logic [STREAMS-1:0]                word_known  = '0;
  logic [2*STREAMS-1:0]              slot_held   = '0;
  logic [STREAMS-1:0][WORD_BITS-1:0] word_posted;

  initial violations = 0;

  function automatic logic [WORD_BITS-1:0] word(input int engine);
    return {completion_page_id[32*engine +: 32], completion_status[8*engine +: 8],
            completion_length[LENGTH_BITS*engine +: LENGTH_BITS], completion_crc[32*engine +: 32],
            completion_slot[engine]};
  endfunction

  task automatic flag(input int engine, input string rule);
    violations++;
    if (violations <= 10)
      $display("t=%0t FAIL: completion port rule: engine %0d %0s", $time, engine, rule);
  endtask

  // Check each engine's ports at every core_clk edge. A core reset clears
  // every post, word and slot, as it does in the queue and the output unit.
  always @(posedge core_clk) begin
    if (core_reset) begin
      if (completion_post != '0) flag(0, "posts during a core reset");
      post_before = '0;
      outstanding = '0;
      word_known  = '0;
      slot_held   = '0;
    end else begin
      for (int engine = 0; engine < STREAMS; engine++) begin
        if (completion_post[engine] && post_before[engine])
          flag(engine, "holds its post for more than one cycle");
        if (completion_post[engine] && outstanding[engine])
          flag(engine, "posts again before its completion_taken");
        if (completion_post[engine] && slot_held[2*engine + completion_slot[engine]])
          flag(engine, $sformatf("posts slot %0d before its output_slot_free", completion_slot[engine]));
        if (!completion_post[engine] && word_known[engine] && word(engine) != word_posted[engine])
          flag(engine, "changes its completion word or slot between posts");
      end

      // land the pulses after the checks, so that a post must come a cycle
      // after its taken or free pulse at the earliest
      outstanding = outstanding & ~completion_taken;
      slot_held   = slot_held & ~output_slot_free;
      for (int engine = 0; engine < STREAMS; engine++) begin
        if (completion_post[engine]) begin
          outstanding[engine]                           = 1'b1;
          word_known[engine]                            = 1'b1;
          word_posted[engine]                           = word(engine);
          slot_held[2*engine + completion_slot[engine]] = 1'b1;
        end
      end
      post_before = completion_post;
    end
  end

endmodule
