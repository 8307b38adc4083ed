// Capture buffer of level rxdsp_sram2048: 2,048 cycles of ADC samples and transmit symbols in one
// 2048x64 SRAM. The ports, the write pipeline and the read's cycles are release 1.3's. The SRAM's
// input stage is dropped: every access reaches the macro one edge earlier than in release 1.3, and
// the read-data register still loads at release 1.3's edge, which gives a read two cycles.
module rxdsp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] adc_q,
  input  logic [11:0] tx_q,
  input  logic        arm,
  input  logic        arm_seq,          // sequence bit to hold from the next edge
  input  logic        read_start,
  input  logic [10:0] read_address,
  output logic        read_done,
  output logic [63:0] read_word,
  output logic        active,
  output logic        seq
);

  // CYCLE TAG AND WRITE CONTROL

  logic [3:0]  cycle_count;
  logic [10:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 4'd0;
      seq <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 4'd1;
      seq <= arm_seq;
    end
  end

  // An arm during a capture restarts it at address 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      write_address <= 11'd0;
    end else if (arm) begin
      active <= 1'b1;
      write_address <= 11'd0;
    end else if (active) begin
      active <= ~&write_address;
      write_address <= write_address + 11'd1;
    end
  end

  // WRITE PIPELINE TOWARDS THE SRAM

  logic        stage1_valid;
  logic [10:0] stage1_address;
  logic [63:0] stage1_word;
  logic        stage1_clk;
  logic        stage2_valid;
  logic [10:0] stage2_address;
  logic [63:0] stage2_word;
  logic        stage2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_address <= 11'd0;
      stage2_valid <= 1'b0;
      stage2_address <= 11'd0;
    end else begin
      stage1_valid <= active;
      stage1_address <= write_address;
      stage2_valid <= stage1_valid;
      stage2_address <= stage1_address;
    end
  end

  rxdsp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_word <= 64'd0;
    end else begin
      stage1_word <= {cycle_count, tx_q, adc_q};
    end
  end

  rxdsp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_word <= 64'd0;
    end else begin
      stage2_word <= stage1_word;
    end
  end

  // READ PIPELINE

  logic read_valid1;
  logic read_valid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_valid1 <= read_start;
      read_valid2 <= read_valid1;
      read_done <= read_valid2;
    end
  end

  // SRAM
  // The write pipeline's last stage and the register block's read request drive the macro through
  // the write/read select. A write wins over a read, which only happens when a capture is read while
  // it is still running; the register block refuses such reads.
  logic        sram_enable;
  logic        sram_write;
  logic [10:0] sram_address;
  logic [63:0] sram_read_data;

  assign sram_write = stage2_valid;
  assign sram_enable = stage2_valid | read_start;
  assign sram_address = stage2_valid ? stage2_address : read_address;

  rxdsp_sram2048 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (stage2_word),
    .read_data  (sram_read_data)
  );

  // The macro reads at the edge after read_start and its word is loaded one edge later still: a
  // two-cycle path from the macro's clock to these flops.
  logic read_load;
  logic read_clk;

  assign read_load = read_valid2;

  rxdsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 64'd0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  // TWO-CYCLE READ
  // The multicycle exception from A_DOUT to read_word holds only while both of these hold: the macro
  // is not accessed in the cycle after a read, so A_DOUT stays stable over both cycles, and the
  // read-data register loads exactly two edges after the edge at which the macro reads, and at no
  // other edge.
  logic sram_read;

  assign sram_read = sram_enable & ~sram_write;

  a_no_access_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    $past(sram_read) |-> !sram_enable)
    else $error("capture: the SRAM is accessed in the cycle after a read");

  // A reset pulse shorter than a cycle clears the read pipeline but is gone by the next edge, so
  // the read two edges back counts only when the reset was also high one edge back.
  a_load_two_edges_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    $past(sram_read, 2) && $past(rst_n) |-> read_load)
    else $error("capture: the read-data register does not load two edges after the SRAM read");

  a_load_only_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_load |-> $past(sram_read, 2))
    else $error("capture: the read-data register loads without an SRAM read two edges before");

endmodule
