// Power sequencer

module frg_power_seq #(
  parameter int Ports = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             standby,
  input  logic             wake_timeout_error,
  input  logic [23:0]      settle,
  input  logic [23:0]      wake_timeout,
  input  logic             power_good,
  input  logic             bist_request,
  input  logic             bist_done,
  input  logic [Ports-1:0] engine_ready,
  input  logic [Ports-1:0] engine_idle,
  input  logic             budget_idle,
  input  logic             stores_empty,
  input  logic             flush_busy,
  input  logic             clear_busy,
  output logic [2:0]       state,
  output logic             open_next,
  output logic [Ports-1:0] isolate,
  output logic             engine_rst_n,
  output logic             switch_enable,
  output logic             clear_start,
  output logic             bist_start,
  output logic             bist_active,
  output logic             bist_pending,
  output logic             power_lost,
  output logic             set_power_lost,
  output logic             set_wake_timeout
);

  localparam logic [2:0] StateOff = 3'd0;
  localparam logic [2:0] StateWake = 3'd1;
  localparam logic [2:0] StateRelease = 3'd2;
  localparam logic [2:0] StateOn = 3'd3;
  localparam logic [2:0] StateDrain = 3'd4;
  localparam logic [2:0] StateBist = 3'd5;
  localparam logic [2:0] StateStop = 3'd6;

  logic [2:0]  state_next;
  logic [23:0] settle_left;
  logic [23:0] wait_left;
  logic        released;
  logic        powered;
  logic        lost;
  logic        settled;
  logic        timed_out;

  assign powered = state == StateRelease || state == StateOn || state == StateDrain || state == StateBist;
  assign lost = powered && !power_good;
  // Count down from SETTLE and WAKE_TIMEOUT, ending at 1 so that 0 and 1 both
  // end in the first cycle
  assign settled = power_good && settle_left <= 24'd1;
  assign timed_out = wait_left <= 24'd1;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      StateOff: begin
        if ((!standby || bist_pending) && !wake_timeout_error && !set_wake_timeout) begin
          state_next = StateWake;
        end
      end
      StateWake: begin
        if (settled && !flush_busy) begin
          state_next = StateRelease;
        end else if (timed_out) begin
          state_next = StateOff;
        end
      end
      StateRelease: begin
        if (released && &engine_ready && !clear_busy) begin
          state_next = StateOn;
        end
      end
      StateOn: begin
        if (standby || bist_pending) begin
          state_next = StateDrain;
        end
      end
      StateDrain: begin
        if (&engine_idle && budget_idle && stores_empty) begin
          if (bist_pending) begin
            state_next = StateBist;
          end else if (standby) begin
            state_next = StateStop;
          end else begin
            state_next = StateOn;
          end
        end
      end
      StateBist: begin
        if (bist_done) begin
          state_next = StateRelease;
        end
      end
      StateStop: begin
        state_next = StateOff;
      end
      default: begin
        state_next = StateOff;
      end
    endcase
    if (lost) begin
      state_next = StateWake;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateOff;
      settle_left <= '0;
      wait_left <= '0;
      released <= 1'b0;
    end else begin
      state <= state_next;
      if (state != StateWake || !power_good) begin
        settle_left <= settle;
      end else if (!settled) begin
        settle_left <= settle_left - 24'd1;
      end
      if (state != StateWake) begin
        wait_left <= wake_timeout;
      end else if (!timed_out) begin
        wait_left <= wait_left - 24'd1;
      end
      released <= state == StateRelease && state_next == StateRelease;
    end
  end

  // Drive isolation, engine reset and the switch from registers, with one
  // isolation register for each engine so that each sits by its clamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolate <= '1;
      engine_rst_n <= 1'b0;
      switch_enable <= 1'b0;
      clear_start <= 1'b0;
      bist_start <= 1'b0;
      power_lost <= 1'b0;
      set_wake_timeout <= 1'b0;
    end else begin
      isolate <= {Ports{!(state_next == StateOn || state_next == StateDrain || state_next == StateBist
                          || (state_next == StateRelease && state == StateRelease))}};
      engine_rst_n <= state_next == StateRelease || state_next == StateOn || state_next == StateDrain
                      || state_next == StateBist || state_next == StateStop;
      switch_enable <= state_next != StateOff;
      clear_start <= state_next == StateRelease && state != StateRelease;
      bist_start <= state_next == StateBist && state != StateBist;
      power_lost <= lost;
      set_wake_timeout <= state == StateWake && state_next == StateOff;
    end
  end

  // Hold a memory test request until the test ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
    end else if (state == StateBist && state_next == StateRelease) begin
      bist_pending <= 1'b0;
    end else if (bist_request) begin
      bist_pending <= 1'b1;
    end
  end

  assign bist_active = state == StateBist;
  assign open_next = state_next == StateOn;
  assign set_power_lost = power_lost;

endmodule
