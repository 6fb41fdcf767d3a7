// Line receive registers, DS3 and E3 framers and packetizer of one channel.
module cep_line_slice #(parameter int FRAMER_CANDIDATES = 85) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        active,
  input  logic        mode,
  input  logic        line_rx_data,
  input  logic        line_rx_valid,
  output logic        pz_valid,
  output logic [7:0]  pz_data,
  output logic        pz_first,
  output logic        pz_last,
  output logic        pz_pad,
  output logic [15:0] pz_seq,
  output logic        pz_lflag,
  output logic        pz_rflag,
  output logic [2:0]  pz_offset,
  output logic        in_frame,
  output logic        remote_defect,
  output logic        lof,
  output logic        lock,
  output logic        pbit_error
);

  // CONTROL REGISTERS
  // The channel sequencer sits across the die, so its outputs are taken into flops here first.
  logic clear_q;
  logic active_q;
  logic mode_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      clear_q <= clear;
      active_q <= active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else if (clear_q) begin
      mode_q <= mode;
    end
  end

  // LINE REGISTERS
  logic line_bit;
  logic line_valid;
  logic take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_bit <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      line_bit <= line_rx_data;
      line_valid <= line_rx_valid;
    end
  end

  assign take = line_valid && active_q;

  // BIT STAGE
  // One stage behind the line registers, where the DS3 lock decision lands on its M3 bit.
  logic stage_bit;
  logic stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (clear_q) begin
      stage_valid <= 1'b0;
    end else if (take || stage_valid) begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bit <= 1'b0;
    end else if (take) begin
      stage_bit <= line_bit;
    end
  end

  // DS3 FRAMER
  logic ds3_mark;
  logic ds3_marked_in_frame;
  logic ds3_in_frame;
  logic ds3_remote;
  logic ds3_lof;
  logic ds3_lock;

  cep_framer #(.FRAMER_CANDIDATES(FRAMER_CANDIDATES)) u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear_q),
    .take            (take && !mode_q),
    .line_bit        (line_bit),
    .mark            (ds3_mark),
    .marked_in_frame (ds3_marked_in_frame),
    .in_frame        (ds3_in_frame),
    .remote_defect   (ds3_remote),
    .lof             (ds3_lof),
    .lock            (ds3_lock),
    .pbit_error      (pbit_error)
  );

  // E3 FRAMER
  logic e3_mark;
  logic e3_marked_in_frame;
  logic e3_in_frame;
  logic e3_remote;
  logic e3_lof;
  logic e3_lock;

  cep_framer_e3 u_framer_e3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear_q),
    .take            (take && mode_q),
    .line_bit        (line_bit),
    .mark            (e3_mark),
    .marked_in_frame (e3_marked_in_frame),
    .in_frame        (e3_in_frame),
    .remote_defect   (e3_remote),
    .lof             (e3_lof),
    .lock            (e3_lock)
  );

  // PACKETIZER
  cep_packetizer u_packetizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear_q),
    .mode         (mode_q),
    .bit_valid    (stage_valid && active_q),
    .line_bit     (stage_bit),
    .mark         (mode_q ? e3_mark : ds3_mark),
    .bit_in_frame (mode_q ? e3_marked_in_frame : ds3_marked_in_frame),
    .remote       (mode_q ? e3_remote : ds3_remote),
    .pz_valid     (pz_valid),
    .pz_data      (pz_data),
    .pz_first     (pz_first),
    .pz_last      (pz_last),
    .pz_pad       (pz_pad),
    .pz_seq       (pz_seq),
    .pz_lflag     (pz_lflag),
    .pz_rflag     (pz_rflag),
    .pz_offset    (pz_offset)
  );

  // STATUS
  assign in_frame = mode_q ? e3_in_frame : ds3_in_frame;
  assign remote_defect = mode_q ? e3_remote : ds3_remote;
  assign lof = mode_q ? e3_lof : ds3_lof;
  assign lock = mode_q ? e3_lock : ds3_lock;

endmodule
