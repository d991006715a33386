// Pass sequencer: takes the newest complete epoch and runs its passes, one lane-local slot
// per pass on all eight lanes. Slot enables are sampled at the epoch start into a register per
// lane that moves one slot per pass, and a flop per lane keeps the enable of the current signal's
// primary. Each pass waits for the loop engine to collect the previous results, and the epoch
// ends when the engine reports its last update.
module vpt_pass_seq #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     reg_run,
  input  logic [8*10*SAMPLES_PER_CYCLE-1:0]        reg_slot_enable,
  input  logic                                     reg_epoch_parity,

  input  logic                                     epoch_complete,
  input  logic [11:0]                              epoch_address,
  input  logic [2:0]                               epoch_offset,

  output logic                                     replay_start,
  output logic [11:0]                              replay_address,
  output logic [2:0]                               replay_offset,
  input  logic                                     replay_end,

  output logic                                     pass_start,
  output logic [6:0]                               pass_slot,
  output logic [7:0]                               pass_enable,

  output logic                                     seq_epoch_start,
  output logic                                     seq_overrun,
  output logic                                     seq_busy,
  output logic                                     seq_pass_end,
  output logic [5:0]                               seq_pass_slot,
  output logic                                     seq_pass_parity,
  output logic [7:0]                               seq_pass_enable,
  input  logic                                     eng_collect_done,
  input  logic                                     eng_epoch_done
);

  localparam int LANES = 8;
  localparam int LANE_SLOTS = 10 * SAMPLES_PER_CYCLE;

  // LEAD lasts LEAD_CYCLES + 1 cycles. With the reader's priming cycle and its four pipeline stages,
  // the first beat then reaches the partitions exactly 32 cycles after pass_start does.
  localparam logic [4:0] LEAD_CYCLES = 5'd26;

  typedef enum logic [2:0] {
    IDLE,
    START,
    LEAD,
    STREAM,
    COLLECT,
    FINISH
  } state_t;

  state_t                            state;
  logic                              begin_epoch;
  logic                              pending;
  logic [11:0]                       pending_address;
  logic [2:0]                        pending_offset;
  logic [4:0]                        lead_count;
  logic [5:0]                        slot;
  logic                              parity;
  logic                              next_pass;
  logic                              enable_update;
  logic                              enable_clk;
  logic [LANES-1:0][LANE_SLOTS-1:0] lane_enable;
  logic [LANES-1:0]                  primary_enable;
  logic                              epoch_taken;
  logic                              control_update;
  logic                              control_clk;

  assign begin_epoch = (state == IDLE) && reg_run && pending;

  // newest epoch completed while running
  assign epoch_taken = epoch_complete && reg_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      seq_overrun <= 1'b0;
    end else begin
      seq_overrun <= epoch_taken && pending && !begin_epoch;
      if (epoch_taken) begin
        pending <= 1'b1;
      end else if (begin_epoch || !reg_run) begin
        pending <= 1'b0;
      end
    end
  end

  // waiting epoch and lead count, clocked only when they load
  assign control_update = epoch_taken || (state == START) || (state == LEAD);

  vpt_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_update),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_address <= '0;
      pending_offset <= '0;
      lead_count <= '0;
    end else begin
      if (epoch_taken) begin
        pending_address <= epoch_address;
        pending_offset <= epoch_offset;
      end
      if (state == START) begin
        lead_count <= LEAD_CYCLES;
      end else if (state == LEAD) begin
        lead_count <= lead_count - 5'd1;
      end
    end
  end

  // slot enables and pass settings, clocked only at the epoch start and between passes
  assign next_pass = (state == COLLECT) && eng_collect_done;
  assign enable_update = begin_epoch || next_pass;

  vpt_clock_gate u_enable_gate (
    .clk(clk),
    .enable(enable_update),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      primary_enable <= '0;
    end else if (begin_epoch) begin
      lane_enable <= reg_slot_enable;
      for (int lane = 0; lane < LANES; lane++) begin
        primary_enable[lane] <= reg_slot_enable[lane * LANE_SLOTS];
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_enable[lane] <= lane_enable[lane] >> 1;
        if ((slot + 6'd1) % 6'd10 == 6'd0) begin
          primary_enable[lane] <= lane_enable[lane][1];
        end
      end
    end
  end

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_address <= '0;
      replay_offset <= '0;
      parity <= 1'b0;
      slot <= '0;
    end else if (begin_epoch) begin
      replay_address <= pending_address;
      replay_offset <= pending_offset;
      parity <= reg_epoch_parity;
      slot <= '0;
    end else if (next_pass) begin
      slot <= slot + 6'd1;
    end
  end

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seq_epoch_start <= 1'b0;
    end else begin
      seq_epoch_start <= begin_epoch;
      case (state)
        IDLE: begin
          if (begin_epoch) begin
            state <= START;
          end
        end
        START: begin
          state <= LEAD;
        end
        LEAD: begin
          if (lead_count == 5'd0) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (replay_end) begin
            state <= (slot == 6'(LANE_SLOTS - 1)) ? FINISH : COLLECT;
          end
        end
        COLLECT: begin
          if (eng_collect_done) begin
            state <= START;
          end
        end
        FINISH: begin
          if (eng_epoch_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign replay_start = (state == LEAD) && (lead_count == 5'd0);
  assign seq_busy = (state != IDLE);
  assign seq_pass_end = replay_end;

  // pass broadcast
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pass_enable[lane] = lane_enable[lane][0] && primary_enable[lane];
    end
  end

  assign pass_start = (state == START);
  assign pass_slot = {parity, slot};
  assign seq_pass_slot = slot;
  assign seq_pass_parity = parity;
  assign seq_pass_enable = pass_enable;

endmodule
