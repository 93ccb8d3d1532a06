// Engine pipeline control

module frg_engine_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       queue_valid,
  input  logic       request,
  input  logic [8:0] hash_index,
  input  logic [8:0] merge_index,
  input  logic       merge_write,
  input  logic       bist_start,
  input  logic       bist_busy,
  input  logic       bist_finish,
  output logic       hold_load,
  output logic       pending,
  output logic       read,
  output logic       write,
  output logic       capture,
  output logic       stage_load,
  output logic       merge_load,
  output logic       push,
  output logic       forward,
  output logic       clearing,
  output logic [8:0] clear_index,
  output logic       cleared,
  output logic       quiet,
  output logic       busy
);

  logic phase;
  logic hold_valid;
  logic hold_read;
  logic hold_sent;
  logic capture_valid;
  logic merge_pending;
  logic clear_last;
  logic bist_accept;

  // A read starts only while phase is high, and its write follows three edges later, so reads and
  // writes alternate and one descriptor passes every two cycles. The last write of a table clear
  // can fall on a read slot, which the read then skips.
  assign hold_load = queue_valid && cleared && (!hold_valid || hold_read);
  assign pending = hold_valid && !hold_sent;
  assign read = phase && hold_valid && !hold_read && (hold_sent || request) && cleared && !merge_pending;
  assign write = merge_pending && merge_write;
  assign capture = hold_read;
  assign stage_load = hold_read;
  assign merge_load = capture_valid || clearing;
  assign push = capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      hold_valid <= 1'b0;
      hold_read <= 1'b0;
      hold_sent <= 1'b0;
      capture_valid <= 1'b0;
      merge_pending <= 1'b0;
      forward <= 1'b0;
    end else begin
      phase <= !phase;
      hold_valid <= hold_load || (hold_valid && !hold_read);
      hold_read <= read;
      hold_sent <= !hold_load && (hold_sent || request);
      capture_valid <= hold_read;
      merge_pending <= merge_load;
      forward <= hold_read && merge_pending && (merge_index == hash_index);
    end
  end

  // table clear after reset and after every BIST
  assign clear_last = clearing && (clear_index == 9'h1ff);
  assign bist_accept = bist_start && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      cleared <= 1'b0;
    end else begin
      if (bist_finish) begin
        clearing <= 1'b1;
        clear_index <= '0;
      end else if (clearing) begin
        clearing <= !clear_last;
        clear_index <= clear_index + 1'b1;
      end
      if (bist_accept) begin
        cleared <= 1'b0;
      end else if (clear_last && !bist_busy) begin
        cleared <= 1'b1;
      end
    end
  end

  assign quiet = !hold_read && !capture_valid && !merge_pending && !clearing;
  assign busy = hold_valid || capture_valid || merge_pending;

endmodule
