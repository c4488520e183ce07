// Lookup arbiter of one hash bank
module bank_arbiter
#(
  parameter bit HAND_BACK = 1'b1
) (
  input  logic                                               core_clk,
  input  logic                                               core_reset,

  input  logic [lzo_pkg::STREAMS-1:0]                        request_next,
  input  logic                                               enable_next,
  input  logic [1:0]                                         reserved_next,
  input  logic [1:0]                                         booked_valid_next,
  input  logic [1:0]                                         booked_sweep_next,
  input  logic [1:0]                                         head_kept_next,
  input  logic [1:0][lzo_pkg::STREAMS-1:0]                   second_booked_next,
  input  logic [lzo_pkg::STREAMS-1:0]                        insert_keep,
  input  logic [lzo_pkg::STREAMS-1:0]                        insert_second,

  output logic [lzo_pkg::STREAMS-1:0]                        grant,
  output logic [1:0][lzo_pkg::STREAMS-1:0]                   granted_select,
  output logic [1:0]                                         granted_lookup,
  output logic [1:0]                                         granted_second
);

  // Requester 2j is the head and 2j+1 the second of pair j, which is the
  // stream of that pair presenting in the cycle before.
  localparam int PAIRS      = lzo_pkg::STREAMS / 2;
  localparam int REQUESTERS = lzo_pkg::STREAMS;

  // Load the arbiter's own copies of the bank state it reads. They take the
  // same inputs as the bank's registers, a stage early, so the arbiter sits
  // with the queues and only registers cross the device. The copies are
  // kept, or synthesis merges them with the bank's own.
  logic [REQUESTERS-1:0]            request;
  logic                             lookup_enable;
  logic [1:0]                       reserved;
  logic [1:0]                       booked_valid;
  logic [1:0]                       booked_sweep;
  logic [1:0]                       head_kept;
  logic [1:0][lzo_pkg::STREAMS-1:0] second_booked;
  logic [lzo_pkg::STREAMS-1:0]      keep_arrived;
  logic [lzo_pkg::STREAMS-1:0]      second_arrived;
  logic [1:0]                       booked_keep;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      request        <= '0;
      lookup_enable  <= 1'b0;
      reserved       <= '0;
      booked_valid   <= '0;
      booked_sweep   <= '0;
      head_kept      <= '0;
      second_booked  <= '0;
      keep_arrived   <= '0;
      second_arrived <= '0;
    end else begin
      request        <= request_next;
      lookup_enable  <= enable_next;
      reserved       <= reserved_next;
      booked_valid   <= booked_valid_next;
      booked_sweep   <= booked_sweep_next;
      head_kept      <= head_kept_next;
      second_booked  <= second_booked_next;
      keep_arrived   <= insert_keep;
      second_arrived <= insert_second;
    end
  end

  // Name the keep of each booking
  always_comb begin
    for (int p = 0; p < 2; p++)
      booked_keep[p] = head_kept[p] || |(second_booked[p] & keep_arrived & second_arrived);
  end

  // Tell whether any bit and whether two or more bits are set, as a tree of
  // pairs. A population count would map to carry cells, which are slower here.
  function automatic logic [1:0] any_many(input logic [REQUESTERS-1:0] bits);
    logic [REQUESTERS-1:0] any;
    logic [REQUESTERS-1:0] many;
    any  = bits;
    many = '0;
    for (int width = REQUESTERS / 2; width >= 1; width /= 2)
      for (int i = 0; i < width; i++) begin
        many[i] = many[2*i] || many[2*i+1] || (any[2*i] && any[2*i+1]);
        any[i]  = any[2*i] || any[2*i+1];
      end
    any_many = {any[0], many[0]};
  endfunction

  // Count the requesters served before each one, saturating at two. Every
  // head goes before every second, so a second never takes the port that
  // another stream's head needs, and within each kind the pairs take turns
  // in round-robin order. A second therefore counts every head and the
  // seconds of the pairs before it. Bit i of order[j] is set when pair i
  // comes before pair j. Only the bits below the diagonal are held, and the
  // rest are their inverses. Each phase has its own order, and the two swap
  // every cycle, so the order in use is always a register.
  logic [PAIRS-1:0][PAIRS-1:0]           order;
  logic [PAIRS-1:0][PAIRS-1:0]           order_other;
  logic [PAIRS-1:0][PAIRS-1:0]           pair_ahead;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;
  logic [REQUESTERS-1:0]                 none_ahead;
  logic [REQUESTERS-1:0]                 one_ahead;
  logic                                  several;
  logic                                  request_any;
  logic                                  heads_any;
  logic                                  heads_many;

  localparam logic [REQUESTERS-1:0] HEADS = {PAIRS{2'b01}};

  always_comb begin
    for (int j = 0; j < PAIRS; j++)
      for (int i = 0; i < PAIRS; i++)
        pair_ahead[j][i] = i < j ? order[j][i] : i > j && !order[i][j];
    for (int r = 0; r < REQUESTERS; r++)
      for (int q = 0; q < REQUESTERS; q++)
        ahead[r][q] = q % 2 == r % 2 && pair_ahead[r/2][q/2];
    {heads_any, heads_many} = any_many(request & HEADS);
    for (int r = 0; r < REQUESTERS; r++) begin
      logic [1:0] count;
      count = any_many(request & ahead[r]);
      if (r % 2 == 0) begin
        none_ahead[r] = !count[1];
        one_ahead[r]  = count == 2'b10;
      end else begin
        none_ahead[r] = !heads_any && !count[1];
        one_ahead[r]  = heads_any ? !heads_many && !count[1] : count == 2'b10;
      end
    end
    {request_any, several} = any_many(request);
  end

  // Grant on ports that are neither booked nor reserved. With HAND_BACK a
  // port booked for an insert that arrives as not kept is free again. The
  // bank clears while lookups are disabled, so its clear needs no term here.
  logic [1:0]                 port_free;
  logic [1:0]                 hand_back;
  logic [REQUESTERS-1:0]      served;
  logic [1:0][REQUESTERS-1:0] select;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hand_back[p] = HAND_BACK && booked_valid[p] && !booked_sweep[p] &&
                     !booked_keep[p];
      port_free[p] = lookup_enable && !reserved[p] && (!booked_valid[p] || hand_back[p]);
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      served[r]    = (none_ahead[r] && |port_free) || (one_ahead[r] && &port_free);
      select[0][r] = port_free[0] && request[r] && none_ahead[r];
      select[1][r] = port_free[1] && request[r] && (port_free[0] ? one_ahead[r] : none_ahead[r]);
      grant[r]     = request[r] && served[r];
    end
  end

  // Advance the round-robin order past the pair granted last. Any request
  // is granted while a port is free, and the second requester is granted
  // last when both ports are free.
  logic                  granted_any;
  logic [REQUESTERS-1:0] last_granted;
  logic [PAIRS-1:0]      last_pair;
  logic [PAIRS-1:0]      after_grant;

  always_comb begin
    granted_any  = request_any && |port_free;
    last_granted = &port_free && several ? request & one_ahead : request & none_ahead;
    for (int j = 0; j < PAIRS; j++)
      last_pair[j] = last_granted[2*j] || last_granted[2*j+1];
    for (int j = 0; j < PAIRS; j++) begin
      after_grant[j] = 1'b0;
      for (int i = 0; i < j; i++)
        after_grant[j] = after_grant[j] || last_pair[i];
    end
  end

  // Register the port selects for the bank
  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      granted_select <= '0;
      granted_lookup <= '0;
      granted_second <= '0;
    end else begin
      granted_select <= select;
      for (int p = 0; p < 2; p++) begin
        logic second;
        second = 1'b0;
        for (int j = 0; j < PAIRS; j++)
          second = second || select[p][2*j+1];
        granted_lookup[p] <= |select[p];
        granted_second[p] <= second;
      end
    end
  end

  // Put the pairs after the last granted one first, in pair order, and
  // swap in the other phase's order
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      for (int j = 0; j < PAIRS; j++)
        for (int i = 0; i < PAIRS; i++) begin
          order[j][i]       <= i < j;
          order_other[j][i] <= i < j;
        end
    end else begin
      order <= order_other;
      for (int j = 0; j < PAIRS; j++)
        for (int i = 0; i < PAIRS; i++)
          order_other[j][i] <= granted_any ? i < j && (after_grant[i] || !after_grant[j]) : order[j][i];
    end
  end

endmodule
