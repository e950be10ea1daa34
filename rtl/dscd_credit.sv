// ----------------------------------------------------------------------
// dscd_credit.sv
// Per-engine beat credits across the link and core clocks
// ----------------------------------------------------------------------
module dscd_credit
  import dscd_pkg::*;
(
  // Link side
  input  logic              link_clk,
  input  logic              ready_rst_n,
  input  logic              link_rst_n,
  input  logic              core_live,
  input  logic [SLICES-1:0] link_take,
  input  logic              link_room,
  output logic [SLICES-1:0] link_ready,

  // Core side
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [SLICES-1:0] credit_return
);

  localparam int COUNT_BITS = 7;

  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic count_t to_gray(count_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic count_t from_gray(count_t value);
    count_t result;
    result[COUNT_BITS-1] = value[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  for (genvar e = 0; e < SLICES; e++) begin : g_engine

    // --------------------------------------------------------------------
    // Core side: returned beats
    // --------------------------------------------------------------------
    logic   return_pulse;
    count_t return_count;
    count_t return_gray;

    always_ff @(posedge core_clk) begin
      return_pulse <= credit_return[e];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        return_count <= '0;
        return_gray  <= '0;
      end else if (return_pulse) begin
        return_count <= return_count + 1'b1;
        return_gray  <= to_gray(return_count + 1'b1);
      end
    end

    // --------------------------------------------------------------------
    // Link side: outstanding beats
    // --------------------------------------------------------------------
    count_t sent_count;
    count_t return_gray_link;
    count_t outstanding;

    always_ff @(posedge link_clk) begin
      if (!link_rst_n) begin
        sent_count <= '0;
      end else if (link_take[e]) begin
        sent_count <= sent_count + 1'b1;
      end
    end

    dscd_sync #(.WIDTH(COUNT_BITS)) u_return_sync (
      .clk (link_clk),
      .d   (return_gray),
      .q   (return_gray_link)
    );

    // The beat transferring now is counted, so the next one still fits
    assign outstanding = sent_count + count_t'(link_take[e]) - from_gray(return_gray_link);

    // in_ready has its own reset, which comes ahead of the counts' reset
    // and ends after it
    always_ff @(posedge link_clk) begin
      if (!ready_rst_n) begin
        link_ready[e] <= 1'b0;
      end else begin
        link_ready[e] <= core_live && link_room && (outstanding < count_t'(BEAT_CREDITS));
      end
    end
  end

endmodule
