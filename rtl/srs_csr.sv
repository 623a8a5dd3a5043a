// Register block on the core clock, serving the requests of the AHB bridge.
module srs_csr
  import srs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         req,
  input  logic [11:0]                  addr,
  input  logic                         write,
  input  logic [31:0]                  wdata,
  input  logic [2:0]                   size,
  output logic                         ack,
  output logic [31:0]                  rdata,
  output logic                         err,
  output logic [TAG_W*(RANKS-1)-1:0]   thresholds,
  output logic [TAG_W-1:0]             long_limit,
  output logic                         age_tick,
  output logic                         cfg_valid,
  output logic [RANK_W-1:0]            cfg_addr,
  output logic [AGE_W-1:0]             cfg_data,
  output logic                         bist_request,
  input  logic                         answer_valid,
  input  logic                         answer_ok,
  input  logic                         underflow,
  input  logic                         credit_stall,
  input  logic                         bist_busy,
  input  logic                         bist_done,
  input  logic [BANKS+PORTS-1:0]       bist_result,
  input  logic                         sweep_busy
);

  localparam logic [31:0] ID_VALUE = {16'h5352, 8'd2, 8'(RANKS)};
  localparam int SETTLE_CYCLES = 16;
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES);
  localparam int HALF_W = PRESCALE_W / 2;

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    EXECUTE,
    BIST,
    ACK
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic                    req_seen;
  logic [SETTLE_W-1:0]     settle_count;
  logic                    settled;
  logic                    fetch;
  logic                    start;
  logic                    field_clk;

  logic [3:0]              page;
  logic [RANK_W-1:0]       index;
  logic                    word_ok;
  logic                    hit_id;
  logic                    hit_ctrl;
  logic                    hit_status;
  logic                    hit_error;
  logic                    hit_result;
  logic                    hit_prescale;
  logic                    hit_long;
  logic                    hit_threshold;
  logic                    hit_age;
  logic                    access_write;
  logic                    bad;
  logic                    store;
  logic                    read;
  logic [31:0]             read_value;

  logic [AGE_W*RANKS-1:0]  age_limits;
  logic [PRESCALE_W-1:0]   age_prescale;
  logic [HALF_W-1:0]       count_low;
  logic [HALF_W-1:0]       count_high;
  logic                    low_zero;
  logic                    high_zero;
  logic                    count_reload;
  logic                    count_load;
  logic [PRESCALE_W-1:0]   load_value;
  logic                    underflow_flag;
  logic                    credit_stall_flag;
  logic                    store_prescale;
  logic                    store_long;
  logic                    prescale_clk;
  logic                    long_clk;
  logic                    read_clk;

  // REQUEST CROSSING
  srs_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign fetch = (state == IDLE) & req_seen & settled;
  assign start = (state == EXECUTE);

  // REQUEST FIELDS
  // The fields are held by the bridge, but a local copy keeps the decode
  // and the read mux off the crossing.
  srs_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    page <= addr[11:8];
    index <= addr[RANK_W+1:2];
    word_ok <= (size == 3'd2) & (addr[1:0] == 2'b00);
    access_write <= write;
  end

  // DECODE
  assign hit_id = (page == 4'h0) & (index == 6'h00);
  assign hit_ctrl = (page == 4'h0) & (index == 6'h01);
  assign hit_status = (page == 4'h0) & (index == 6'h02);
  assign hit_error = (page == 4'h0) & (index == 6'h03);
  assign hit_result = (page == 4'h0) & (index == 6'h04);
  assign hit_prescale = (page == 4'h0) & (index == 6'h05);
  assign hit_long = (page == 4'h0) & (index == 6'h06);
  assign hit_threshold = (page == 4'h1) & (index < RANK_W'(RANKS - 1));
  assign hit_age = (page == 4'h2) & (index < RANK_W'(RANKS));

  assign bad = !word_ok
             | !(hit_id | hit_ctrl | hit_status | hit_error | hit_result
                 | hit_prescale | hit_long | hit_threshold | hit_age)
             | (access_write & (hit_id | hit_status | hit_result));
  assign store = start & access_write & !bad;
  assign read = !access_write & word_ok;

  // READ MUX
  always_comb begin
    read_value = '0;
    if (read & hit_id) begin
      read_value = ID_VALUE;
    end
    if (read & hit_status) begin
      read_value[3:0] = {sweep_busy, |bist_result, bist_done, bist_busy};
    end
    if (read & hit_error) begin
      read_value[1:0] = {credit_stall_flag, underflow_flag};
    end
    if (read & hit_result) begin
      read_value[BANKS+PORTS-1:0] = bist_result;
    end
    if (read & hit_prescale) begin
      read_value[PRESCALE_W-1:0] = age_prescale;
    end
    if (read & hit_long) begin
      read_value[TAG_W-1:0] = long_limit;
    end
    for (int i = 0; i < RANKS - 1; i++) begin
      if (read & (page == 4'h1) & (index == RANK_W'(i))) begin
        read_value[TAG_W-1:0] = thresholds[TAG_W*i +: TAG_W];
      end
    end
    for (int r = 0; r < RANKS; r++) begin
      if (read & (page == 4'h2) & (index == RANK_W'(r))) begin
        read_value[AGE_W-1:0] = age_limits[AGE_W*r +: AGE_W];
      end
    end
  end

  srs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= read_value;
  end

  // HANDSHAKE
  always_comb begin
    state_next = state;
    unique case (state)
      ARM: begin
        if (!req_seen) begin
          state_next = IDLE;
        end else if (settled) begin
          state_next = ACK;
        end
      end
      IDLE: begin
        if (fetch) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = (store & hit_ctrl & wdata[0]) ? BIST : ACK;
      end
      BIST: begin
        if (answer_valid) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!req_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // A request is served only after it has been seen low since the reset,
  // and only SETTLE_CYCLES after the reset, which is longer than the bridge
  // takes to see a reset and drop its request. A request that stays high
  // from the reset to then was raised before a reset too short for the bridge
  // to see. It is answered ERROR without effect, so that every ERROR leaves
  // the registers as they were and the bridge is never left waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled <= (settle_count == SETTLE_W'(SETTLE_CYCLES - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARM;
      ack <= 1'b0;
      err <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      state <= state_next;
      ack <= (state_next == ACK);
      bist_request <= start & (state_next == BIST);
      if (start) begin
        err <= bad;
      end else if (state == ARM) begin
        err <= 1'b1;
      end else if (state == BIST) begin
        err <= !answer_ok;
      end
    end
  end

  // THRESHOLDS
  for (genvar i = 0; i < RANKS - 1; i++) begin : g_threshold
    logic             threshold_clk;
    logic [TAG_W-1:0] value;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (store & hit_threshold & (index == RANK_W'(i)))),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        value <= '1;
      end else begin
        value <= wdata[TAG_W-1:0];
      end
    end

    assign thresholds[TAG_W*i +: TAG_W] = value;
  end

  // AGE LIMITS
  for (genvar r = 0; r < RANKS; r++) begin : g_age_limit
    logic             age_clk;
    logic [AGE_W-1:0] value;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (store & hit_age & (index == RANK_W'(r)))),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= wdata[AGE_W-1:0];
      end
    end

    assign age_limits[AGE_W*r +: AGE_W] = value;
  end

  // Each AGE_LIMIT write is sent once to the partitions, which keep their
  // own copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= store & hit_age;
    end
    if (store & hit_age) begin
      cfg_addr <= index;
      cfg_data <= wdata[AGE_W-1:0];
    end
  end

  // LONG LIMIT
  assign store_long = store & hit_long;

  srs_clock_gate u_long_gate (
    .clk         (clk),
    .enable      (!rst_n | store_long),
    .test_enable (scan_en),
    .gated_clk   (long_clk)
  );

  always_ff @(posedge long_clk) begin
    if (!rst_n) begin
      long_limit <= '1;
    end else begin
      long_limit <= wdata[TAG_W-1:0];
    end
  end

  // AGE PRESCALER
  assign store_prescale = store & hit_prescale;

  srs_clock_gate u_prescale_gate (
    .clk         (clk),
    .enable      (!rst_n | store_prescale),
    .test_enable (scan_en),
    .gated_clk   (prescale_clk)
  );

  always_ff @(posedge prescale_clk) begin
    if (!rst_n) begin
      age_prescale <= '0;
    end else begin
      age_prescale <= wdata[PRESCALE_W-1:0];
    end
  end

  // A write restarts the count, so the first tick comes value + 1 cycles
  // after it. The count runs in two halves with their zero flags in flops,
  // so that no borrow runs through all sixteen bits in one cycle.
  assign count_reload = low_zero & high_zero;
  assign count_load = store_prescale | count_reload;
  assign load_value = store_prescale ? wdata[PRESCALE_W-1:0] : age_prescale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      low_zero <= 1'b1;
      high_zero <= 1'b1;
      age_tick <= 1'b0;
    end else if (count_load) begin
      count_low <= load_value[HALF_W-1:0];
      count_high <= load_value[PRESCALE_W-1:HALF_W];
      low_zero <= (load_value[HALF_W-1:0] == '0);
      high_zero <= (load_value[PRESCALE_W-1:HALF_W] == '0);
      age_tick <= !store_prescale & (age_prescale != '0);
    end else begin
      count_low <= count_low - 1'b1;
      low_zero <= (count_low == HALF_W'(1));
      if (low_zero) begin
        count_high <= count_high - 1'b1;
        high_zero <= (count_high == HALF_W'(1));
      end
      age_tick <= 1'b0;
    end
  end

  // ERROR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_flag <= 1'b0;
    end else begin
      underflow_flag <= underflow | (underflow_flag & !(store & hit_error & wdata[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stall_flag <= 1'b0;
    end else begin
      credit_stall_flag <= credit_stall | (credit_stall_flag & !(store & hit_error & wdata[1]));
    end
  end

endmodule
