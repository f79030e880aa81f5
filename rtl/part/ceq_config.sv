// =============================================================================
// ceq_config.sv
// Configuration registers and write decode
// =============================================================================

module ceq_config
  import ceq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_data,

  output frame_cfg_t        cfg_now,
  output logic              frame_set_pending,
  output logic [15:0]       frame_set_value,
  input  logic              frame_set_taken,

  output logic              status_req,
  output logic              bist_start,

  output logic              map_hdr_we,
  output logic              map_commit_we,
  output logic              map_entry_we,
  output logic [8:0]        map_entry_index,
  output logic [31:0]       map_wdata
);

  logic        write_valid;
  logic [15:0] write_addr;
  logic [31:0] write_data;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // ---------------------------------------------------------------------------
  // Frame settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_now.sc_base    <= 12'd0;
      cfg_now.q16        <= 1'b1;
      cfg_now.kp         <= 3'd2;
      cfg_now.ki         <= 3'd5;
      cfg_now.noise_init <= 16'h0010;
    end
    else if (write_valid) begin
      case (write_addr)
        ADDR_SC_BASE: begin
          cfg_now.sc_base <= write_data[11:0];
        end
        ADDR_MINISLOT: begin
          cfg_now.q16 <= write_data[0];
        end
        ADDR_LOOP_GAIN: begin
          cfg_now.kp <= write_data[2:0];
          cfg_now.ki <= write_data[6:4];
        end
        ADDR_NOISE_INIT: begin
          cfg_now.noise_init <= write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frame number override
  // ---------------------------------------------------------------------------

  // A write in the cycle that the old value is taken arms the new value for
  // the following sof.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_set_pending <= 1'b0;
    end
    else if (write_valid && write_addr == ADDR_FRAME_SET) begin
      frame_set_pending <= 1'b1;
    end
    else if (frame_set_taken) begin
      frame_set_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_addr == ADDR_FRAME_SET) begin
      frame_set_value <= write_data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pulses and map writes
  // ---------------------------------------------------------------------------

  assign status_req    = write_valid && write_addr == ADDR_STATUS_REQ;
  assign bist_start    = write_valid && write_addr == ADDR_BIST_START;
  assign map_hdr_we    = write_valid && write_addr == ADDR_MAP_HDR;
  assign map_commit_we = write_valid && write_addr == ADDR_MAP_COMMIT;

  // Entry addresses run to 16'h11FF so that ceq_map can count the dropped
  // entries past 255.
  assign map_entry_we    = write_valid && write_addr[15:9] == ADDR_MAP_ENTRY[15:9];
  assign map_entry_index = write_addr[8:0];
  assign map_wdata       = write_data;

endmodule
