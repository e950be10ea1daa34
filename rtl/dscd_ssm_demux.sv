// ----------------------------------------------------------------------
// dscd_ssm_demux.sv
// Substream demultiplexer of the mux words
// ----------------------------------------------------------------------
module dscd_ssm_demux (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             decode,
  input  logic             slice_last,
  input  logic             frame_last,
  input  logic [2:0]       request,

  input  logic [5:0][47:0] words,
  input  logic [2:0]       words_ready,
  output logic [2:0]       taken_plain,
  output logic [2:0]       taken_end,
  output logic [2:0]       push,
  output logic [2:0][47:0] push_word,
  output logic             busy
);

  // Two words per substream at most are owed when a slice ends, and six
  // start words follow them.
  localparam int DEPTH = 12;
  localparam int SPAN  = DEPTH + 3;
  localparam int TAKE  = 6;

  localparam logic [1:0] DISCARD = 2'd3;

  logic [1:0] queue [DEPTH];
  logic [3:0] count;

  // ----------------------------------------------------------------------
  // Words in request order
  // ----------------------------------------------------------------------
  logic [1:0] new_entry [3];
  logic [1:0] new_count;
  logic [4:0] owed;

  always_comb begin
    new_count = '0;
    for (int s = 0; s < 3; s++)
      new_entry[s] = DISCARD;
    for (int s = 0; s < 3; s++) begin
      if (request[s]) begin
        new_entry[new_count] = 2'(s);
        new_count            = new_count + 2'd1;
      end
    end
  end

  assign owed = {1'b0, count} + {3'd0, new_count};

  // ----------------------------------------------------------------------
  // Routing, with and without a slice end
  // ----------------------------------------------------------------------
  // Up to six words a cycle and one to each substream, so that three
  // requests of one group, or a slice start behind owed words, are routed
  // at once. Requests are routed in the cycle they arrive, which lets a
  // word requested after group g reach its FIFO before group g + 2. A
  // substream's second word waits for the next cycle, when its VLD has
  // used at most one.
  //
  // At a slice end every word still owed to the old slice is read and
  // dropped, and the next slice's start words follow in the same cycle.
  // Both outcomes are formed from registers, and the late decode only
  // picks one.
  logic [1:0] combined [2][SPAN];
  logic [4:0] case_waiting [2];
  logic [2:0] taken    [2];
  logic [2:0] found    [2];
  logic [2:0] index    [2][3];

  for (genvar ends = 0; ends < 2; ends++) begin : g_case
    always_comb begin
      logic [4:0] offered;
      logic [2:0] distinct;
      logic [2:0] seen;
      logic       stop;

      for (int i = 0; i < SPAN; i++) begin
        if (i < int'(count))
          combined[ends][i] = ends ? DISCARD : queue[i];
        else if (i - int'(count) < int'(new_count))
          combined[ends][i] = ends ? DISCARD : new_entry[i - int'(count)];
        else if (ends && !frame_last && i - int'(owed) < 6)
          combined[ends][i] = 2'((i - int'(owed)) % 3);
        else
          combined[ends][i] = DISCARD;
      end

      case_waiting[ends] = owed + ((ends && !frame_last) ? 5'd6 : 5'd0);
      offered       = (case_waiting[ends] < 5'({2'd0, words_ready})) ? case_waiting[ends] : 5'({2'd0, words_ready});

      seen     = '0;
      stop     = 1'b0;
      distinct = 3'(TAKE);
      for (int i = 0; i < TAKE; i++) begin
        if (!stop && combined[ends][i] != DISCARD) begin
          if (seen[combined[ends][i]]) begin
            stop     = 1'b1;
            distinct = 3'(i);
          end
          seen[combined[ends][i]] = 1'b1;
        end
      end
      taken[ends] = (5'({2'd0, distinct}) < offered) ? distinct : 3'(offered);

      for (int s = 0; s < 3; s++) begin
        found[ends][s] = 1'b0;
        index[ends][s] = '0;
        for (int i = 0; i < TAKE; i++) begin
          if (!found[ends][s] && i < int'(taken[ends]) && combined[ends][i] == 2'(s)) begin
            found[ends][s] = 1'b1;
            index[ends][s] = 3'(i);
          end
        end
      end
    end
  end

  // The words taken leave in both versions, and the slice selects one
  // outside this module, so that synthesis cannot fold the late decode
  // back into the routing logic.
  logic [2:0] found_plain;
  logic [2:0] found_end;
  logic [8:0] index_plain;
  logic [8:0] index_end;
  logic [2:0] words_taken;

  assign taken_plain = taken[0];
  assign taken_end   = taken[1];
  assign found_plain = found[0];
  assign found_end   = found[1];
  assign index_plain = {index[0][2], index[0][1], index[0][0]};
  assign index_end   = {index[1][2], index[1][1], index[1][0]};

  logic       boundary;
  logic [4:0] waiting;

  assign boundary    = decode & slice_last;
  assign waiting     = boundary ? case_waiting[1] : case_waiting[0];
  assign words_taken = boundary ? taken_end : taken_plain;

  for (genvar s = 0; s < 3; s++) begin : g_push
    assign push[s]      = boundary ? found_end[s] : found_plain[s];
    assign push_word[s] = words[boundary ? index_end[3 * s +: 3] : index_plain[3 * s +: 3]];
  end

  // ----------------------------------------------------------------------
  // Queue update
  // ----------------------------------------------------------------------
  logic [1:0] queue_next [DEPTH];
  logic [3:0] count_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_next[i] = DISCARD;
      if (i + int'(words_taken) < SPAN)
        queue_next[i] = boundary ? combined[1][i + int'(words_taken)] : combined[0][i + int'(words_taken)];
    end
    count_next = 4'(waiting - {2'd0, words_taken});
    if (start) begin
      for (int j = 0; j < DEPTH; j++)
        queue_next[j] = (j < 6) ? 2'(j % 3) : DISCARD;
      count_next = 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++)
        queue[i] <= DISCARD;
    end else begin
      count <= count_next;
      for (int i = 0; i < DEPTH; i++)
        queue[i] <= queue_next[i];
    end
  end

  // Busy is read only in cycles without a decode, so it leaves the start
  // words of a slice end out and stays off the decode path.
  assign busy = owed != 5'd0;

endmodule
