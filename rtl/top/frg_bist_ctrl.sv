// Memory test controller of the top

module frg_bist_ctrl #(
  parameter int Ports = 4,
  parameter int Banks = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  active,
  input  logic                  banks_idle,
  input  logic [Ports-1:0]      engine_done,
  input  logic [Ports-1:0]      engine_fail,
  input  logic [Banks-1:0][31:0] capture_data,
  output logic                  engine_start,
  output logic                  bist_en,
  output logic                  bist_read_en,
  output logic                  bist_write_en,
  output logic [8:0]            bist_addr,
  output logic [31:0]           bist_data,
  output logic                  done,
  output logic                  status_done,
  output logic                  status_fail,
  output logic [Ports-1:0]      status_engine_fail,
  output logic                  status_bank_fail
);

  typedef enum logic [2:0] {
    Idle,
    Settle,
    Enable,
    March,
    Tail,
    Disable,
    Engines,
    Report
  } phase_t;

  phase_t     phase;
  logic       bist_expect;
  logic       bist_value;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] addr;

  // Step through the six March C- elements, with one up counter whose
  // inverse gives the descending order
  logic element_down;
  logic element_reads;
  logic element_writes;
  logic read_value;
  logic write_value;
  logic op_read;
  logic op_last_in_address;
  logic addr_last;

  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign op_read = element_reads && !second_op;
  assign op_last_in_address = !element_writes || !element_reads || second_op;
  assign addr_last = addr == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= Idle;
      wait_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
      bist_en <= 1'b0;
      bist_read_en <= 1'b0;
      bist_write_en <= 1'b0;
      bist_addr <= '0;
      bist_value <= 1'b0;
      bist_expect <= 1'b0;
      engine_start <= 1'b0;
      done <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      done <= 1'b0;
      bist_read_en <= 1'b0;
      bist_write_en <= 1'b0;
      case (phase)
        Idle: begin
          if (start) begin
            phase <= Settle;
            engine_start <= 1'b1;
            wait_count <= '0;
          end
        end

        // Wait for two idle bank cycles before the enable changes
        Settle: begin
          if (!active) begin
            phase <= Idle;
          end else if (!banks_idle) begin
            wait_count <= '0;
          end else if (wait_count == 2'd1) begin
            phase <= Enable;
            bist_en <= 1'b1;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        Enable: begin
          phase <= active ? March : Tail;
          wait_count <= '0;
          element <= '0;
          second_op <= 1'b0;
          addr <= '0;
        end

        // Issue one operation a cycle
        March: begin
          bist_read_en <= op_read;
          bist_write_en <= !op_read;
          bist_addr <= element_down ? ~addr : addr;
          bist_value <= write_value;
          bist_expect <= read_value;
          if (!active) begin
            bist_read_en <= 1'b0;
            bist_write_en <= 1'b0;
            phase <= Tail;
            wait_count <= '0;
          end else if (op_last_in_address) begin
            second_op <= 1'b0;
            if (addr_last) begin
              if (element == 3'd5) begin
                phase <= Tail;
                wait_count <= '0;
              end else begin
                element <= element + 3'd1;
              end
            end
            addr <= addr + 9'd1;
          end else begin
            second_op <= 1'b1;
          end
        end

        // Keep one idle cycle on each side of the enable change
        Tail: begin
          if (wait_count == 2'd1) begin
            phase <= Disable;
            bist_en <= 1'b0;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        Disable: begin
          phase <= active ? Engines : Idle;
        end
        Engines: begin
          if (!active) begin
            phase <= Idle;
          end else if (&engine_done) begin
            phase <= Report;
            wait_count <= '0;
          end
        end

        // Set done two cycles after the result. The status bits cross to
        // tck each on its own, and a path may take up to one cycle, so
        // every bit of the result is then at its synchronizer before done.
        Report: begin
          if (!active) begin
            phase <= Idle;
          end else if (wait_count == 2'd1) begin
            phase <= Idle;
            done <= 1'b1;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        default: begin
          phase <= Idle;
        end
      endcase
    end
  end

  assign bist_data = {32{bist_value}};

  // Compare each read two cycles after it is issued
  logic [1:0] compare_pending;
  logic [1:0] compare_value;
  logic       compare_now;

  assign compare_now = compare_pending[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= '0;
      compare_value <= '0;
    end else begin
      compare_pending <= {compare_pending[0], bist_read_en};
      compare_value <= {compare_value[0], bist_expect};
    end
  end

  // Record done and fail until the next start. Clear done at the start and
  // the other bits two cycles later, for the same reason as in Report.
  logic [1:0] clear_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay <= '0;
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_engine_fail <= '0;
      status_bank_fail <= 1'b0;
    end else begin
      clear_delay <= {clear_delay[0], start};
      if (start) begin
        status_done <= 1'b0;
      end
      if (clear_delay[1]) begin
        status_fail <= 1'b0;
        status_engine_fail <= '0;
        status_bank_fail <= 1'b0;
      end
      if (compare_now) begin
        for (int b = 0; b < Banks; b++) begin
          if (capture_data[b] != {32{compare_value[1]}}) begin
            status_bank_fail <= 1'b1;
            status_fail <= 1'b1;
          end
        end
      end
      if (phase == Engines && active && &engine_done) begin
        status_engine_fail <= engine_fail;
        if (|engine_fail) begin
          status_fail <= 1'b1;
        end
      end
      if (phase == Report && active && wait_count == 2'd1) begin
        status_done <= 1'b1;
      end
    end
  end

endmodule
