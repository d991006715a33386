// Replay reader: streams one epoch from the ring at SAMPLES_PER_CYCLE samples a beat.
// Every ring word is read once. The funnel shifts the pair of the word just read and the
// word read before it so that the beat starts at the epoch's sample offset. A beat that lies
// wholly in the earlier word needs no read, and the software window takes port B in those cycles.
module vpt_ring_reader #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           replay_start,
  input  logic [11:0]                    replay_address,
  input  logic [2:0]                     replay_offset,
  output logic                           replay_end,

  output logic [5:0]                     ring_read_enable,
  output logic [8:0]                     ring_read_row,
  input  logic [5:0][31:0]               ring_read_data,

  output logic [SAMPLES_PER_CYCLE-1:0]   beat_valid,
  output logic [2*SAMPLES_PER_CYCLE-1:0] beat_i,
  output logic [2*SAMPLES_PER_CYCLE-1:0] beat_q,

  input  logic                           window_request,
  input  logic [11:0]                    window_address,
  output logic                           window_ack,
  output logic [31:0]                    window_data
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int EPOCH_SAMPLES = 10230;
  localparam int BEATS = (EPOCH_SAMPLES + S - 1) / S;
  localparam int LAST_SAMPLES = EPOCH_SAMPLES - S * (BEATS - 1);
  localparam int COUNT_WIDTH = $clog2(BEATS);
  localparam int RING_WORDS = 3072;

  // read thresholds on the position of the beat in the held word
  localparam logic [3:0] PRIME_READ = 4'(17 - S);
  localparam logic [3:0] BEAT_READ = 4'(9 - S);
  localparam logic [3:0] LAST_READ = 4'(9 - LAST_SAMPLES);
  localparam logic [S-1:0] LAST_MASK = S'((1 << LAST_SAMPLES) - 1);

  logic                   active;
  logic                   priming;
  logic [3:0]             position;
  logic [11:0]            address;
  logic [COUNT_WIDTH-1:0] beat_count;
  logic                   last_beat;
  logic                   replay_read;
  logic                   emit;
  logic                   window_pending;
  logic [11:0]            window_row_address;
  logic                   window_issue;

  logic [3:1]             stage_emit;
  logic [3:1]             stage_last;
  logic [3:1]             stage_fresh;
  logic [3:1]             stage_window;
  logic [3:1][3:0]        stage_shift;
  logic [3:1][2:0]        stage_bank;

  logic [31:0]            fresh_word;
  logic [31:0]            held_word;
  logic [63:0]            shifted;
  logic [S-1:0]           mask;
  logic                   end_launched;

  logic                   replay_update;
  logic                   replay_clk;
  logic                   window_update;
  logic                   window_clk;
  logic                   held_clk;

  // read decision
  assign last_beat = (beat_count == COUNT_WIDTH'(BEATS - 1));
  assign emit = active && !priming;

  always_comb begin
    if (!active) begin
      replay_read = 1'b0;
    end else if (priming) begin
      replay_read = (position >= PRIME_READ);
    end else if (last_beat) begin
      replay_read = (position >= LAST_READ);
    end else begin
      replay_read = (position >= BEAT_READ);
    end
  end

  // replay state, clocked from the start until the last beat
  assign replay_update = replay_start || active;

  vpt_clock_gate u_replay_gate (
    .clk(clk),
    .enable(replay_update),
    .test_enable(scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      priming <= 1'b0;
      position <= '0;
      address <= '0;
      beat_count <= '0;
    end else if (replay_start) begin
      active <= 1'b1;
      priming <= 1'b1;
      position <= {1'b1, replay_offset};
      address <= replay_address;
      beat_count <= '0;
    end else if (active) begin
      priming <= 1'b0;
      if (replay_read) begin
        address <= (address == 12'(RING_WORDS - 1)) ? 12'd0 : address + 12'd1;
      end
      if (priming) begin
        position <= replay_read ? position - 4'd8 : position;
      end else begin
        position <= replay_read ? position + 4'(S - 8) : position + 4'(S);
        beat_count <= beat_count + 1'b1;
        active <= !last_beat;
      end
    end
  end

  // software window, served in cycles without a replay read
  assign window_issue = window_pending && !replay_read;

  // window request and result share one gate
  assign window_update = window_request || window_issue || stage_window[3];

  vpt_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_update),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_row_address <= '0;
    end else if (window_request) begin
      window_pending <= 1'b1;
      window_row_address <= window_address;
    end else if (window_issue) begin
      window_pending <= 1'b0;
    end
  end

  // port B requests
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ring_read_enable[k] = (replay_read && (address[11:9] == 3'(k)))
                            || (window_issue && (window_row_address[11:9] == 3'(k)));
    end
  end

  assign ring_read_row = replay_read ? address[8:0] : window_row_address[8:0];

  // beat information alongside the SRAM pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_emit <= '0;
      stage_last <= '0;
      stage_fresh <= '0;
      stage_window <= '0;
    end else begin
      stage_emit <= {stage_emit[2:1], emit};
      stage_last <= {stage_last[2:1], last_beat};
      stage_fresh <= {stage_fresh[2:1], replay_read};
      stage_window <= {stage_window[2:1], window_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_shift <= {stage_shift[2:1], position};
    stage_bank <= {stage_bank[2:1], replay_read ? address[11:9] : window_row_address[11:9]};
  end

  // select of the SRAM read; window addresses from 3072 up select no SRAM and read 0
  always_comb begin
    fresh_word = '0;
    for (int k = 0; k < 6; k++) begin
      if (stage_bank[3] == 3'(k)) begin
        fresh_word = ring_read_data[k];
      end
    end
  end

  // alignment funnel
  assign shifted = {fresh_word, held_word} >> {stage_shift[3], 2'b00};
  assign mask = stage_emit[3] ? (stage_last[3] ? LAST_MASK : '1) : '0;

  always_comb begin
    for (int k = 0; k < S; k++) begin
      beat_valid[k] = mask[k];
      beat_i[2*k +: 2] = mask[k] ? shifted[4*k +: 2] : 2'b00;
      beat_q[2*k +: 2] = mask[k] ? shifted[4*k+2 +: 2] : 2'b00;
    end
  end

  vpt_clock_gate u_held_gate (
    .clk(clk),
    .enable(stage_fresh[3]),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= fresh_word;
  end

  // pass end, one cycle after the last beat is in the launch registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_launched <= 1'b0;
      replay_end <= 1'b0;
    end else begin
      end_launched <= stage_emit[3] && stage_last[3];
      replay_end <= end_launched;
    end
  end

  // window result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ack <= 1'b0;
    end else begin
      window_ack <= stage_window[3];
    end
  end

  always_ff @(posedge window_clk) begin
    if (stage_window[3]) begin
      window_data <= fresh_word;
    end
  end

endmodule
