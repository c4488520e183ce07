// Lookup request queue of one stream
module lookup_queue
#(
  parameter int STREAM = 0
) (
  input  logic                                 core_clk,
  input  logic                                 core_reset,
  input  logic                                 clear_done,

  input  logic                                 request_valid,
  input  logic                                 request_zero,
  input  logic [lzo_pkg::POSITION_BITS-1:0]    request_position,
  input  logic [lzo_pkg::HASH_BITS-1:0]        request_hash,
  input  logic [lzo_pkg::EPOCH_BITS-1:0]       request_epoch,
  input  logic                                 skip_valid,
  input  logic [lzo_pkg::POSITION_BITS-1:0]    skip_position,
  input  logic                                 insert_keep,
  input  logic                                 page_end,

  output logic [lzo_pkg::CREDIT_BITS-1:0]      credit_count,
  output logic [lzo_pkg::EPOCH_BITS-1:0]       credit_epoch,
  output logic                                 result_valid,
  output logic                                 result_zero,
  output logic [lzo_pkg::EPOCH_BITS-1:0]       result_epoch,

  output logic [lzo_pkg::BANKS-1:0]            lookup_request,
  output logic [lzo_pkg::HASH_BITS-1:0]        lookup_hash,
  output logic [lzo_pkg::POSITION_BITS-1:0]    lookup_position,
  input  logic                                 lookup_grant,
  output logic                                 keep_arrived,
  output logic                                 page_end_arrived
);

  localparam int INDEX_BITS    = 3;
  localparam int RING          = 1 << INDEX_BITS;

  // Bank of a hash for this stream, one-hot
  function automatic logic [lzo_pkg::BANKS-1:0] bank_of(input logic [3:0] hash);
    bank_of = '0;
    bank_of[hash ^ 4'(2 * STREAM)] = 1'b1;
  endfunction

  // Arrival registers
  logic                               arrival_valid;
  logic                               arrival_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  arrival_position;
  logic [lzo_pkg::HASH_BITS-1:0]      arrival_hash;
  logic [lzo_pkg::EPOCH_BITS-1:0]     arrival_epoch;
  logic                               skip_arrived;
  logic [lzo_pkg::POSITION_BITS-1:0]  skip_target;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      arrival_valid    <= 1'b0;
      arrival_zero     <= 1'b0;
      arrival_position <= '0;
      arrival_hash     <= '0;
      arrival_epoch    <= '0;
      skip_arrived     <= 1'b0;
      skip_target      <= '0;
      keep_arrived     <= 1'b0;
      page_end_arrived <= 1'b0;
    end else begin
      arrival_valid    <= request_valid;
      arrival_zero     <= request_zero;
      arrival_position <= request_position;
      arrival_hash     <= request_hash;
      arrival_epoch    <= request_epoch;
      skip_arrived     <= skip_valid;
      skip_target      <= skip_position;
      keep_arrived     <= insert_keep;
      page_end_arrived <= page_end;
    end
  end

  // Queue storage. The ring holds every stored entry, the oldest at
  // read_index, and the front registers keep copies of the two oldest with
  // their bank decoded, so the arbiter starts from flip-flops. A head granted
  // or dropped in a cycle leaves the storage a cycle later, when the
  // departure comes from a register, and until then the second front entry
  // is the head. This keeps the queue update off the grant loop. A request
  // granted straight from the arrival register is stored and leaves the same
  // way. Credits keep the queue at six entries, so with the departing one
  // the indices never wrap onto each other.
  localparam int ENTRY_BITS = 1 + lzo_pkg::POSITION_BITS + lzo_pkg::HASH_BITS;

  logic [ENTRY_BITS-1:0]                   ring [RING];
  logic [INDEX_BITS-1:0]                   read_index;
  logic [INDEX_BITS-1:0]                   write_index;
  logic [INDEX_BITS-1:0]                   stored;
  logic                                    departing;
  logic [1:0]                              front_zero;
  logic [1:0][lzo_pkg::POSITION_BITS-1:0]  front_position;
  logic [1:0][lzo_pkg::HASH_BITS-1:0]      front_hash;
  logic [1:0][lzo_pkg::BANKS-1:0]          front_banks;
  logic [lzo_pkg::POSITION_BITS-1:0]       tail_position;
  logic [lzo_pkg::EPOCH_BITS-1:0]          queue_epoch;
  logic [lzo_pkg::POSITION_BITS-1:0]       skip_bound;
  logic [1:0]                              front_below;
  logic                                    tail_below;

  // Present the head, skipping the departing entry
  logic                               head_valid;
  logic                               head_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  head_position;
  logic [lzo_pkg::HASH_BITS-1:0]      head_hash;
  logic [lzo_pkg::BANKS-1:0]          head_banks;

  always_comb begin
    head_valid    = departing ? stored >= INDEX_BITS'(2) : stored != '0;
    head_zero     = front_zero[departing];
    head_position = front_position[departing];
    head_hash     = front_hash[departing];
    head_banks    = front_banks[departing];
  end

  // Flush on a new epoch, and drop entries below the skip. The queue keeps
  // the last skip position of its epoch, and positions rise along the queue,
  // so a dropped tail means every entry goes, and otherwise only the head is
  // dropped, one a cycle. The front entries and the tail carry their compare
  // with the held skip bound in a register, so only the compare with a newly
  // arrived skip is left on the grant loop.
  logic       flush;
  logic       queue_live;
  logic       arrival_below_target;
  logic       arrival_below_bound;
  logic       arrival_dropped;
  logic [1:0] front_below_target;
  logic [1:0] front_dropped;
  logic       tail_below_target;
  logic       head_dropped;
  logic       tail_dropped;
  logic       candidate_valid;
  logic       candidate_zero;
  logic       zero_grant;
  logic       granted;

  always_comb begin
    flush                = arrival_epoch != queue_epoch;
    queue_live           = head_valid && !flush;
    arrival_below_target = arrival_position < skip_target;
    arrival_below_bound  = arrival_position < skip_bound;
    arrival_dropped      = arrival_valid && ((skip_arrived && arrival_below_target) ||
                                             (!flush && arrival_below_bound));
    for (int f = 0; f < 2; f++) begin
      front_below_target[f] = front_position[f] < skip_target;
      front_dropped[f]      = (skip_arrived && front_below_target[f]) || front_below[f];
    end
    tail_below_target = tail_position < skip_target;
    head_dropped      = queue_live && front_dropped[departing];
    tail_dropped      = queue_live && ((skip_arrived && tail_below_target) || tail_below);
    candidate_valid   = queue_live ? !head_dropped : arrival_valid && !arrival_dropped;
    candidate_zero    = queue_live ? head_zero : arrival_zero;
  end

  // Ask the head's bank, or grant a zero-run head at once
  always_comb begin
    if (queue_live)
      lookup_request = head_banks & {lzo_pkg::BANKS{!head_dropped}};
    else
      lookup_request = bank_of(arrival_hash[3:0]) &
                       {lzo_pkg::BANKS{arrival_valid && !arrival_zero && !arrival_dropped}};
    lookup_hash     = queue_live ? head_hash : arrival_hash;
    lookup_position = queue_live ? head_position : arrival_position;
    zero_grant      = clear_done && candidate_valid && candidate_zero;
    granted         = lookup_grant || zero_grant;
  end

  // Take the departing entry out of the storage and append the arriving one.
  // The entry after the new head comes from the ring, or from the arrival
  // register when the ring has none.
  logic                               arrival_store;
  logic                               restart;
  logic [INDEX_BITS-1:0]              base_count;
  logic [ENTRY_BITS-1:0]              third;
  logic                               second_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  second_position;
  logic [lzo_pkg::HASH_BITS-1:0]      second_hash;

  always_comb begin
    arrival_store = arrival_valid && !arrival_dropped;
    restart       = !queue_live || tail_dropped;
    base_count    = stored - INDEX_BITS'(departing);
    third         = ring[read_index + INDEX_BITS'(2)];
    if (departing ? stored >= INDEX_BITS'(3) : stored >= INDEX_BITS'(2))
      {second_zero, second_position, second_hash} = departing ? third :
                                                    {front_zero[1], front_position[1], front_hash[1]};
    else
      {second_zero, second_position, second_hash} = {arrival_zero, arrival_position, arrival_hash};
  end

  // Compare the next front entries and tail with the next skip bound. The
  // bound becomes the arriving skip, or zero on a flush, so most of the
  // compares are already made for the drops above.
  logic [lzo_pkg::POSITION_BITS-1:0] bound_next;
  logic                              second_below;
  logic [1:0]                        front_below_next;
  logic                              tail_below_next;

  always_comb begin
    bound_next   = skip_arrived ? skip_target : flush ? '0 : skip_bound;
    second_below = second_position < bound_next;
    if (restart) begin
      front_below_next[0] = skip_arrived ? arrival_below_target : !flush && arrival_below_bound;
      front_below_next[1] = skip_arrived ? front_below_target[1] : !flush && front_below[1];
    end else begin
      front_below_next[0] = skip_arrived ? front_below_target[departing] :
                            !flush && front_below[departing];
      front_below_next[1] = second_below;
    end
    if (arrival_store)
      tail_below_next = skip_arrived ? arrival_below_target : !flush && arrival_below_bound;
    else
      tail_below_next = skip_arrived ? tail_below_target : !flush && tail_below;
  end

  // Step the queue
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      read_index     <= '0;
      write_index    <= '0;
      stored         <= '0;
      departing      <= 1'b0;
      front_zero     <= '0;
      front_position <= '0;
      front_hash     <= '0;
      front_banks    <= '0;
      tail_position  <= '0;
      queue_epoch    <= '0;
      skip_bound     <= '0;
      front_below    <= '0;
      tail_below     <= 1'b0;
    end else begin
      queue_epoch <= arrival_epoch;
      skip_bound  <= bound_next;
      front_below <= front_below_next;
      tail_below  <= tail_below_next;

      write_index <= write_index + INDEX_BITS'(arrival_store);
      if (arrival_store)
        tail_position <= arrival_position;

      if (restart) begin
        read_index        <= write_index;
        stored            <= INDEX_BITS'(arrival_store);
        departing         <= granted;
        front_zero[0]     <= arrival_zero;
        front_position[0] <= arrival_position;
        front_hash[0]     <= arrival_hash;
        front_banks[0]    <= bank_of(arrival_hash[3:0]) & {lzo_pkg::BANKS{!arrival_zero}};
      end else begin
        read_index        <= read_index + INDEX_BITS'(departing);
        stored            <= base_count + INDEX_BITS'(arrival_store);
        departing         <= granted || head_dropped;
        front_zero[0]     <= head_zero;
        front_position[0] <= head_position;
        front_hash[0]     <= head_hash;
        front_banks[0]    <= head_banks;
        front_zero[1]     <= second_zero;
        front_position[1] <= second_position;
        front_hash[1]     <= second_hash;
        front_banks[1]    <= bank_of(second_hash[3:0]) & {lzo_pkg::BANKS{!second_zero}};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (arrival_store)
      ring[write_index] <= {arrival_zero, arrival_position, arrival_hash};
  end

  // Return a credit for every entry that left by a grant or a skip
  logic [lzo_pkg::CREDIT_BITS-1:0] dropped_count;

  always_comb begin
    if (tail_dropped)
      dropped_count = lzo_pkg::CREDIT_BITS'(base_count);
    else
      dropped_count = lzo_pkg::CREDIT_BITS'(head_dropped);
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      credit_count <= '0;
      credit_epoch <= '0;
    end else begin
      credit_count <= granted ? lzo_pkg::CREDIT_BITS'(1) :
                      dropped_count + lzo_pkg::CREDIT_BITS'(arrival_dropped);
      credit_epoch <= arrival_epoch;
    end
  end

`ifndef SYNTHESIS
  // flag positions that do not rise along the queue
  always_ff @(posedge core_clk) begin
    if (granted && (tail_dropped || (queue_live && arrival_dropped)))
      $error("lookup_queue %0d: a skip dropped entries behind a granted head", STREAM);
  end
`endif

  // Carry the grant to the result registers
  logic [lzo_pkg::HASH_RESULT_LATENCY-1:1]                 valid_line;
  logic [lzo_pkg::HASH_RESULT_LATENCY-1:1]                 zero_line;
  logic [lzo_pkg::HASH_RESULT_LATENCY-1:1][lzo_pkg::EPOCH_BITS-1:0] epoch_line;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      valid_line   <= '0;
      zero_line    <= '0;
      epoch_line   <= '0;
      result_valid <= 1'b0;
      result_zero  <= 1'b0;
      result_epoch <= '0;
    end else begin
      valid_line[1] <= granted;
      zero_line[1]  <= zero_grant;
      epoch_line[1] <= arrival_epoch;
      for (int d = 2; d < lzo_pkg::HASH_RESULT_LATENCY; d++) begin
        valid_line[d] <= valid_line[d-1];
        zero_line[d]  <= zero_line[d-1];
        epoch_line[d] <= epoch_line[d-1];
      end
      result_valid <= valid_line[lzo_pkg::HASH_RESULT_LATENCY-1];
      result_zero  <= zero_line[lzo_pkg::HASH_RESULT_LATENCY-1];
      result_epoch <= epoch_line[lzo_pkg::HASH_RESULT_LATENCY-1];
    end
  end

endmodule
