module nlc_coef_store
  import nlc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [6:0]                    access_address,
  input  logic [63:0]                   access_data,
  output logic [63:0]                   read_data,
  output logic                          read_capture,
  input  logic                          arm_start,
  input  logic [2:0]                    arm_set,
  output logic [2:0]                    armed_set,
  output logic                          preload_running,
  output logic                          switch_ready,
  output logic                          switch_in_flight,
  output logic                          switch_done,
  output logic [2:0]                    active_set,
  input  logic                          switch_taken,
  input  logic [BANDS-1:0]              band_switched,
  output logic [BANDS*2*GROUPS*16-1:0]  shadow_coef
);

  localparam int OUTPUTS = 2 * BANDS;

  logic             preload_request;
  logic [2:0]       issue_index;
  logic             issue_done;
  logic             ram_enable;
  logic             ram_write;
  logic [6:0]       ram_address;
  logic [63:0]      ram_write_data;
  logic [63:0]      ram_read_data;
  logic [2:0]       config_read;
  logic [2:0]       preload_read;
  logic [2:0]       preload_index [3];
  logic             preload_last;
  logic [BANDS-1:0] bands_switched;
  logic [15:0]      shadow [OUTPUTS][GROUPS];

  // configuration accesses win the port and the preload waits
  assign preload_request = preload_running && !issue_done && !access_valid;

  always_ff @(posedge clk) begin
    if (reset)
      ram_enable <= 1'b0;
    else
      ram_enable <= access_valid || preload_request;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      ram_write <= access_write;
      ram_address <= access_address;
    end else if (preload_request) begin
      ram_write <= 1'b0;
      ram_address <= {armed_set, issue_index, 1'b0};
    end
    if (access_valid && access_write)
      ram_write_data <= access_data;
  end

  nlc_coef_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // read tags, from the request register to the registered macro output
  always_ff @(posedge clk) begin
    if (reset) begin
      config_read <= 3'b000;
      preload_read <= 3'b000;
    end else begin
      config_read <= {config_read[1:0], access_valid && !access_write};
      preload_read <= {preload_read[1:0], preload_request};
    end
    preload_index[0] <= issue_index;
    preload_index[1] <= preload_index[0];
    preload_index[2] <= preload_index[1];
  end

  assign read_capture = config_read[2];

  always_ff @(posedge clk)
    if (config_read[2])
      read_data <= ram_read_data;

  // preload of words 16 * set + 2 * output
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_index <= 3'd0;
      issue_done <= 1'b0;
    end else if (arm_start) begin
      issue_index <= 3'd0;
      issue_done <= 1'b0;
    end else if (preload_request) begin
      issue_index <= issue_index + 3'd1;
      issue_done <= issue_index == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++)
      for (int g = 0; g < GROUPS; g++)
        if (reset)
          shadow[o][g] <= 16'd0;
        else if (preload_read[2] && preload_index[2] == 3'(o))
          shadow[o][g] <= ram_read_data[16 * g +: 16];
  end

  always_comb
    for (int o = 0; o < OUTPUTS; o++)
      for (int g = 0; g < GROUPS; g++)
        shadow_coef[(o * GROUPS + g) * 16 +: 16] = shadow[o][g];

  // arm, preload, marker, band switches
  assign preload_last = preload_read[2] && preload_index[2] == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed_set <= 3'd0;
      preload_running <= 1'b0;
      switch_ready <= 1'b0;
      switch_in_flight <= 1'b0;
      switch_done <= 1'b0;
      active_set <= 3'd0;
      bands_switched <= '0;
    end else begin
      if (arm_start) begin
        armed_set <= arm_set;
        preload_running <= 1'b1;
      end
      if (preload_last) begin
        preload_running <= 1'b0;
        switch_ready <= 1'b1;
      end
      if (switch_ready && switch_taken) begin
        switch_ready <= 1'b0;
        switch_in_flight <= 1'b1;
        bands_switched <= '0;
      end
      if (switch_in_flight) begin
        bands_switched <= bands_switched | band_switched;
        if (&(bands_switched | band_switched)) begin
          switch_in_flight <= 1'b0;
          switch_done <= 1'b1;
          active_set <= armed_set;
        end
      end
    end
  end

endmodule
