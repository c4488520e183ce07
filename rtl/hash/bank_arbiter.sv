// Lookup arbiter of one hash bank
module bank_arbiter
#(
  parameter bit HAND_BACK = 1'b1
) (
  input  logic                                               core_clk,
  input  logic                                               core_reset,

  input  logic [lzo_pkg::STREAMS-1:0]                        request,
  input  logic [lzo_pkg::STREAMS-1:0]                        insert_keep,
  input  logic                                               lookup_enable,
  input  logic [1:0]                                         reserved,
  input  logic [1:0]                                         booked_valid,
  input  logic [1:0]                                         booked_sweep,
  input  logic [1:0][2:0]                                    booked_stream,

  output logic [1:0][lzo_pkg::STREAMS-1:0]                   select,
  output logic [lzo_pkg::STREAMS-1:0]                        grant,
  output logic [lzo_pkg::STREAMS-1:0]                        refused,
  output logic                                               request_any
);

  // Tell whether any bit and whether two or more bits are set, as a tree of
  // pairs. A population count would map to carry cells, which are slower here.
  function automatic logic [1:0] any_many(input logic [lzo_pkg::STREAMS-1:0] bits);
    logic [lzo_pkg::STREAMS-1:0] any;
    logic [lzo_pkg::STREAMS-1:0] many;
    any  = bits;
    many = '0;
    for (int width = lzo_pkg::STREAMS / 2; width >= 1; width /= 2)
      for (int i = 0; i < width; i++) begin
        many[i] = many[2*i] || many[2*i+1] || (any[2*i] && any[2*i+1]);
        any[i]  = any[2*i] || any[2*i+1];
      end
    any_many = {any[0], many[0]};
  endfunction

  // Count the requesters served before each stream in round-robin order,
  // saturating at two. Bit i of ahead[s] is set when stream i comes before
  // stream s. Only the bits below the diagonal are held, in order, and the
  // rest are their inverses.
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::STREAMS-1:0] order;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::STREAMS-1:0] ahead;
  logic [lzo_pkg::STREAMS-1:0]                       none_ahead;
  logic [lzo_pkg::STREAMS-1:0]                       one_ahead;
  logic                                              several;

  always_comb begin
    for (int s = 0; s < lzo_pkg::STREAMS; s++)
      for (int i = 0; i < lzo_pkg::STREAMS; i++)
        ahead[s][i] = i < s ? order[s][i] : i > s && !order[i][s];
    for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
      logic [1:0] count;
      count         = any_many(request & ahead[s]);
      none_ahead[s] = !count[1];
      one_ahead[s]  = count == 2'b10;
    end
    {request_any, several} = any_many(request);
  end

  // Grant on ports that are neither booked nor reserved. With HAND_BACK a
  // port booked for an insert that arrives as not kept is free again. The
  // bank clears while lookups are disabled, so its clear needs no term here.
  logic [1:0]                  port_free;
  logic [1:0]                  hand_back;
  logic [lzo_pkg::STREAMS-1:0] served;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hand_back[p] = HAND_BACK && booked_valid[p] && !booked_sweep[p] &&
                     !insert_keep[booked_stream[p]];
      port_free[p] = lookup_enable && !reserved[p] && (!booked_valid[p] || hand_back[p]);
    end
    for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
      served[s]    = (none_ahead[s] && |port_free) || (one_ahead[s] && &port_free);
      select[0][s] = port_free[0] && request[s] && none_ahead[s];
      select[1][s] = port_free[1] && request[s] && (port_free[0] ? one_ahead[s] : none_ahead[s]);
      grant[s]     = request[s] && served[s];
      refused[s]   = request[s] && !served[s] && lookup_enable;
    end
  end

  // Advance the round-robin pointer past the last granted stream. Any
  // request is granted while a port is free, and the second requester is
  // granted last when both ports are free.
  logic                        granted_any;
  logic [lzo_pkg::STREAMS-1:0] last_granted;
  logic [lzo_pkg::STREAMS-1:0] after_grant;

  always_comb begin
    granted_any  = request_any && |port_free;
    last_granted = &port_free && several ? request & one_ahead : request & none_ahead;
    for (int j = 0; j < lzo_pkg::STREAMS; j++) begin
      after_grant[j] = 1'b0;
      for (int i = 0; i < j; i++)
        after_grant[j] = after_grant[j] || last_granted[i];
    end
  end

  // Put the streams after the last granted one first, in stream order
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      for (int s = 0; s < lzo_pkg::STREAMS; s++)
        for (int i = 0; i < lzo_pkg::STREAMS; i++)
          order[s][i] <= i < s;
    end else if (granted_any) begin
      for (int s = 0; s < lzo_pkg::STREAMS; s++)
        for (int i = 0; i < lzo_pkg::STREAMS; i++)
          order[s][i] <= i < s && (after_grant[i] || !after_grant[s]);
    end
  end

endmodule
