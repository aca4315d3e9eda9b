module nlc_marker
  import nlc_pkg::*;
(
  input  logic clk,
  input  logic hold,
  input  logic reset,
  input  logic valid,
  input  logic frame,
  input  logic [BANDS-1:0] skew_write,
  input  logic [5:0] skew_value,
  input  logic switch_ready,
  input  logic [BANDS-1:0] change_done,
  input  logic [BANDS-1:0] switch_done,
  output logic [BANDS-1:0] skew_pending,
  output logic [BANDS-1:0] change_tagged,
  output logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_slot,
  output logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_before,
  output logic [BANDS-1:0][SEQUENCE_WIDTH-1:0] change_target,
  output logic [BANDS-1:0] change_redirect,
  output logic switch_taken,
  output logic [BANDS-1:0] switch_pending,
  output logic [SEQUENCE_WIDTH-1:0] switch_slot
);

  logic marker;
  logic [SEQUENCE_WIDTH-1:0] sequence_number;
  logic take;
  logic switch_busy;

  // a marker leaves the port register at this edge
  assign marker = ~hold & ~reset & valid & frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
    end else if (!hold) begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // skew changes
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    logic [5:0] skew;
    logic [5:0] target;
    logic [SEQUENCE_WIDTH-1:0] offset;
    logic tag;
    logic offset_zero;
    logic offset_one;
    logic split;

    assign tag = marker & skew_pending[band] & ~change_tagged[band];
    assign offset_zero = offset == '0;
    assign offset_one = offset == 1;

    // the first slot after the change is odd and in another word than the marker
    assign split = (sequence_number[0] ^ offset[0]) & ~(sequence_number[0] ? offset_zero : offset_one);

    always_ff @(posedge clk) begin
      if (reset) begin
        skew_pending[band] <= 1'b0;
        change_tagged[band] <= 1'b0;
        skew <= '0;
        target <= '0;
        offset <= '0;
        change_slot[band] <= '0;
        change_before[band] <= '0;
        change_target[band] <= '0;
        change_redirect[band] <= 1'b0;
      end else if (change_done[band]) begin
        skew_pending[band] <= 1'b0;
        change_tagged[band] <= 1'b0;
      end else begin
        if (skew_write[band] && !skew_pending[band]) begin
          skew_pending[band] <= 1'b1;
          target <= skew_value;
          offset <= SEQUENCE_WIDTH'(skew) - SEQUENCE_WIDTH'(skew_value) + 1'b1;
        end
        if (tag) begin
          change_tagged[band] <= 1'b1;
          skew <= target;
          change_slot[band] <= sequence_number;
          change_before[band] <= sequence_number - 1'b1;
          change_target[band] <= sequence_number + offset;
          change_redirect[band] <= split;
        end
      end
    end
  end

  // coefficient switch
  assign take = marker & switch_ready & ~switch_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_taken <= 1'b0;
      switch_busy <= 1'b0;
      switch_pending <= '0;
      switch_slot <= '0;
    end else begin
      switch_taken <= take;
      if (take) begin
        switch_busy <= 1'b1;
        switch_slot <= sequence_number;
      end else if (!switch_ready) begin
        switch_busy <= 1'b0;
      end
      switch_pending <= take ? '1 : switch_pending & ~switch_done;
    end
  end

endmodule
