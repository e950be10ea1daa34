// ----------------------------------------------------------------------
// dscd_line_mem.sv
// Line memory of the line above and its window
// ----------------------------------------------------------------------
module dscd_line_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adv,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  cfg_slice_width,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [10:0]  cfg_groups,
  input  logic         grp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]  grp_pos,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         grp_first_line,
  input  logic         grp_line_first,
  input  logic         grp_line_last,
  input  logic         grp_beyond,
  input  logic         grp_at_edge,
  input  logic         rec_valid,
  input  logic [95:0]  rec_px,
  input  logic [10:0]  rec_pos,
  input  logic         rec_line_last,
  output logic [223:0] above_px,
  output logic [143:0] above_delta,
  output logic         lm_go
);

  localparam int BANKS = 3;
  localparam int LANES = 3;

  // ----------------------------------------------------------------------
  // Line geometry
  // ----------------------------------------------------------------------
  logic [9:0]  word_last;
  logic [1:0]  edge_pixel;
  logic        one_group;
  logic        two_groups;
  logic        edge_held;

  // Pixel W-1 sits at W - 3(G-1) - 1 in the last group, a value of 0 to 2.
  // An odd line of five groups or more keeps its last group in a register
  // and not in the macros, because a lone group in the last word would
  // cost a write and a read, one access more than the line has cycles.
  always_ff @(posedge clk) begin
    edge_held  <= cfg_groups[0] & (cfg_groups >= 11'd5);
    word_last  <= 10'((cfg_groups - (cfg_groups[0] & (cfg_groups >= 11'd5) ? 11'd3 : 11'd1)) >> 1);
    edge_pixel <= cfg_slice_width[1:0] - 2'(3 * cfg_groups[1:0]) + 2'd2;
    one_group  <= cfg_groups == 11'd1;
    two_groups <= cfg_groups == 11'd2;
  end

  // Pixels of the last group past the line end repeat pixel W-1
  function automatic logic [95:0] pad_last(input logic [95:0] group, input logic [1:0] edge_at);
    case (edge_at)
      2'd0:    pad_last = {3{group[31:0]}};
      2'd1:    pad_last = {group[63:32], group[63:0]};
      default: pad_last = group;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Group events at the record stage
  // ----------------------------------------------------------------------
  logic shift;
  logic resync;
  logic reload;
  logic step;
  logic beyond;
  logic at_edge;

  // A slice's first group restarts the read-ahead on its own line
  assign shift   = adv & grp_valid;
  assign resync  = shift & grp_first_line & grp_line_first;
  assign reload  = shift & grp_line_last & ~resync;
  assign step    = shift & ~grp_line_last & ~grp_first_line;
  assign beyond  = grp_beyond;
  assign at_edge = grp_at_edge;

  // ----------------------------------------------------------------------
  // Read buffer of two words
  // ----------------------------------------------------------------------
  logic [191:0] slot [2];
  logic [1:0]   count;
  logic         head;
  logic         tail;
  logic         have_word;
  logic         pop;
  logic         push;
  logic         inflight;
  logic [1:0]   read_bank;
  logic [191:0] read_data;
  logic [191:0] head_word;
  logic [63:0]  bank_rdata [BANKS][LANES];

  assign have_word = count != 2'd0;
  assign head_word = slot[head];
  assign tail      = head ^ count[0];
  assign push      = inflight & ~resync;

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (read_bank == 2'(bank))
        read_data = {bank_rdata[bank][2], bank_rdata[bank][1], bank_rdata[bank][0]};
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic         clk_slot;
    logic [191:0] word;

    dscd_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      ((push & (tail == 1'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot)
      word <= read_data;

    assign slot[index] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head  <= 1'b0;
    end else if (resync) begin
      count <= 2'd0;
    end else begin
      count <= count - 2'(pop) + 2'(push);
      head  <= head ^ pop;
    end
  end

  // ----------------------------------------------------------------------
  // Window of pixels x-2 to x+4 for the next group
  // ----------------------------------------------------------------------
  // The window moves on by one group as a group leaves the record stage.
  // Its new right group may come from the buffer some cycles later, and
  // lm_go holds a group that needs it in the record stage until then. A
  // group on a slice's first line needs no window.
  logic        clk_window;
  logic [63:0] win_left;
  logic [95:0] win_mid;
  logic [95:0] win_right;
  logic        win_ok;
  logic        pend_reload;
  logic        pend_high;
  logic        pend_edge;
  logic        fill;
  logic        take_high;
  logic        take_edge;
  logic [95:0] taken;
  logic [95:0] edge_group;
  logic [95:0] line_start;
  logic        win_load;
  logic        win_ok_next;
  logic        pop_adv;
  logic        pop_hold;
  logic [63:0] left_next;
  logic [95:0] mid_next;
  logic [95:0] right_next;

  assign fill      = ~win_ok & have_word & ~(resync | reload | step);
  assign pop       = adv ? pop_adv : pop_hold;
  assign take_high = step ? grp_pos[0] : pend_high;
  assign take_edge = step ? at_edge : pend_edge;
  assign taken     = take_high ? head_word[191:96] : head_word[95:0];

  // Buffer pops with adv high and low, each from registers alone, so that
  // the read request can count a pop without waiting for the window logic
  always_comb begin
    pop_adv  = 1'b0;
    pop_hold = ~win_ok & have_word & (pend_reload | pend_high | pend_edge);
    if (grp_valid && grp_line_last && !(grp_first_line && grp_line_first))
      pop_adv = have_word;
    else if (grp_valid && !grp_first_line)
      pop_adv = have_word & ~beyond & (grp_pos[0] | (at_edge & ~edge_held));
    else
      pop_adv = pop_hold;
  end

  // Group 0 or 1 is the last group of a line of one or two groups
  assign line_start = one_group ? pad_last(head_word[95:0], edge_pixel) : head_word[95:0];

  always_comb begin
    left_next   = win_left;
    mid_next    = win_mid;
    right_next  = win_right;
    win_load    = 1'b0;
    win_ok_next = win_ok | fill;
    if (resync) begin
      win_ok_next = ~grp_line_last;
    end else if ((reload && have_word) || (fill && pend_reload)) begin
      left_next   = {2{head_word[31:0]}};
      mid_next    = line_start;
      if (one_group)
        right_next = {3{line_start[95:64]}};
      else if (two_groups)
        right_next = pad_last(head_word[191:96], edge_pixel);
      else
        right_next = head_word[191:96];
      win_load    = 1'b1;
      win_ok_next = 1'b1;
    end else if (reload) begin
      win_ok_next = 1'b0;
    end else if (step || fill) begin
      if (step) begin
        left_next = win_mid[95:32];
        mid_next  = win_right;
      end
      if (step && beyond) begin
        right_next = {3{win_right[95:64]}};
      end else if (step && at_edge && edge_held) begin
        right_next = pad_last(edge_group, edge_pixel);
      end else begin
        right_next = take_edge ? pad_last(taken, edge_pixel) : taken;
      end
      win_load    = 1'b1;
      win_ok_next = beyond | (at_edge & edge_held) | have_word;
    end
  end

  dscd_clock_gate u_cg_window (
    .clk         (clk),
    .enable      (win_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  always_ff @(posedge clk_window) begin
    win_left  <= left_next;
    win_mid   <= mid_next;
    win_right <= right_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ok      <= 1'b1;
      pend_reload <= 1'b0;
      pend_high   <= 1'b0;
      pend_edge   <= 1'b0;
    end else begin
      win_ok <= win_ok_next;
      if (resync) begin
        pend_reload <= grp_line_last;
      end else if (reload) begin
        pend_reload <= ~have_word;
      end else if (step) begin
        pend_reload <= 1'b0;
        pend_high   <= grp_pos[0];
        pend_edge   <= at_edge;
      end
    end
  end

  assign above_px = {win_right[63:0], win_mid, win_left};

  // Filter offsets (l + 2v + r + 2) / 4 - v of c, b, d and e
  logic [191:0] window_next;
  logic [143:0] delta_next;

  assign window_next = {right_next[31:0], mid_next, left_next};

  for (genvar place = 0; place < 4; place++) begin : g_delta
    for (genvar comp = 0; comp < 3; comp++) begin : g_comp
      localparam int LSB  = (comp == 0) ? 0 : (comp == 1) ? 10 : 21;
      localparam int BITS = (comp == 0) ? 10 : 11;

      logic signed [13:0] side_left;
      logic signed [13:0] side_right;
      logic signed [13:0] value;
      logic signed [13:0] quad;

      assign side_left  = signed'(14'(window_next[32 * place + LSB +: BITS]));
      assign value      = signed'(14'(window_next[32 * (place + 1) + LSB +: BITS]));
      assign side_right = signed'(14'(window_next[32 * (place + 2) + LSB +: BITS]));
      assign quad       = side_left + side_right - (value <<< 1) + 14'sd2;

      assign delta_next[12 * (3 * place + comp) +: 12] = 12'(quad >>> 2);
    end
  end

  always_ff @(posedge clk_window)
    above_delta <= delta_next;

  // ----------------------------------------------------------------------
  // Line counters
  // ----------------------------------------------------------------------
  // Line numbers modulo four place the read-ahead on the line being
  // written, on the line before it, or ahead of the writes after a resync.
  logic [1:0] record_line;
  logic [1:0] write_line;
  logic [9:0] write_word;
  logic [1:0] read_line;
  logic [9:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_line <= 2'd0;
    else if (shift && grp_line_last)
      record_line <= record_line + 2'd1;
  end

  // ----------------------------------------------------------------------
  // Writes of the current line
  // ----------------------------------------------------------------------
  logic        clk_half;
  logic [95:0] write_half;
  logic        write_done;
  logic        write_want;
  logic        write_req;
  logic        read_hold;
  logic        clk_edge;
  logic        edge_load;

  // While adv is low the group stays in place, so a read may go first
  assign write_want = rec_valid & (rec_pos[0] | (rec_line_last & ~edge_held)) & ~write_done;
  assign edge_load  = adv & rec_valid & rec_line_last & edge_held;
  assign write_req  = write_want & (adv | ~read_hold);

  dscd_clock_gate u_cg_half (
    .clk         (clk),
    .enable      ((rec_valid & ~rec_pos[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_half)
  );

  always_ff @(posedge clk_half)
    write_half <= rec_px;

  dscd_clock_gate u_cg_edge (
    .clk         (clk),
    .enable      (edge_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_edge)
  );

  always_ff @(posedge clk_edge)
    edge_group <= rec_px;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      write_line <= 2'd0;
      write_word <= 10'd0;
    end else begin
      write_done <= ~adv & (write_done | write_req);
      if ((write_req && rec_line_last) || edge_load) begin
        write_line <= write_line + 2'd1;
        write_word <= 10'd0;
      end else if (write_req) begin
        write_word <= rec_pos[10:1] + 10'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read-ahead of the line above
  // ----------------------------------------------------------------------
  logic [1:0] line_gap;
  logic       read_allow;
  logic [2:0] held;
  logic       read_adv;
  logic       read_req;

  // A word can be read once written, and before the next line overwrites it.
  // The request is formed for adv high and low from registers, and adv picks
  // one at the end to keep the macro address path short. A read issued as
  // the read-ahead restarts is dropped.
  assign line_gap   = write_line - read_line;
  assign read_allow = (line_gap == 2'd0) ? (read_word < write_word) : (line_gap == 2'd1);
  assign held       = 3'(count) + 3'(inflight);
  assign read_adv   = read_allow & ((held - 3'(pop_adv)) <= 3'd1);
  assign read_hold  = read_allow & ((held - 3'(pop_hold)) <= 3'd1);
  assign read_req   = adv ? (read_adv & ~write_want) : read_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line <= 2'd0;
      read_word <= 10'd0;
      inflight  <= 1'b0;
      read_bank <= 2'd0;
    end else begin
      inflight <= read_req & ~resync;
      if (resync) begin
        read_line <= record_line;
        read_word <= 10'd0;
      end else if (read_req) begin
        read_bank <= read_word[9:8];
        if (read_word == word_last) begin
          read_line <= read_line + 2'd1;
          read_word <= 10'd0;
        end else begin
          read_word <= read_word + 10'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macros: three banks of 256 words, three lanes of 64 bits
  // ----------------------------------------------------------------------
  logic [9:0]   address;
  logic [191:0] write_data;

  assign address    = write_req ? rec_pos[10:1] : read_word;
  assign write_data = {rec_px, rec_pos[0] ? write_half : rec_px};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      dscd_sram_lm u_sram (
        .clk   (clk),
        .ce    ((write_req | read_req) & (address[9:8] == 2'(bank))),
        .we    (write_req),
        .addr  (address[7:0]),
        .wdata (write_data[64 * lane +: 64]),
        .rdata (bank_rdata[bank][lane])
      );
    end
  end

  // ----------------------------------------------------------------------
  // Advance permission
  // ----------------------------------------------------------------------
  // A group held in the record stage that needs no window lets adv rise
  assign lm_go = win_ok_next | (~adv & ~grp_valid) | (~adv & grp_valid & grp_first_line);

endmodule
