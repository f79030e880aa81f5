// =============================================================================
// ceq_cfg_decode.sv
// Configuration and map packet decoder
// =============================================================================

module ceq_cfg_decode
  import ceq_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,

  input  logic             fifo_valid,
  input  logic             fifo_marker,
  input  logic             fifo_last,
  input  logic [63:0]      fifo_data,
  output logic             fifo_ready,

  output logic [PARTS-1:0] cfg_valid,
  output logic [15:0]      cfg_addr,
  output logic [31:0]      cfg_data,
  output logic [7:0]       pkt_err
);

  localparam logic [7:0]  TYPE_CONFIG = 8'h01;
  localparam logic [7:0]  TYPE_MAP    = 8'h02;
  localparam logic [15:0] COMMIT_TAG  = 16'hC000;
  localparam int          MAX_WRITES  = 64;

  typedef enum logic [2:0] {
    HEADER,
    CONFIG,
    ENTRIES,
    COMMIT,
    DISCARD
  } state_t;

  state_t           state;
  logic [PARTS-1:0] mask;
  logic [6:0]       writes_left;
  logic [8:0]       entries_left;
  logic [8:0]       entry_index;
  logic             reset_cut;
  logic [15:0]      frame;
  logic             low_half;

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  logic [7:0]  head_type;
  logic [15:0] head_value;
  logic [8:0]  head_length;
  logic [5:0]  head_symbols;
  logic        count_ok;

  assign head_type    = fifo_data[63:56];
  assign head_value   = fifo_data[47:32];
  assign head_length  = fifo_data[24:16];
  assign head_symbols = fifo_data[5:0];
  assign count_ok     = head_value != '0 && head_value <= 16'(MAX_WRITES);

  logic commit_ok;

  assign commit_ok = fifo_last
                  && fifo_data[63:48] == COMMIT_TAG
                  && fifo_data[47:32] == frame
                  && fifo_data[31:0] == '0;

  // ---------------------------------------------------------------------------
  // Beat decision
  // ---------------------------------------------------------------------------

  logic        take;
  logic        second_half;
  logic        write;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic        drop;
  state_t      state_next;

  // An entry beat holds two entries, so it stays for a second cycle
  assign second_half = state == ENTRIES && !low_half && !fifo_last && !fifo_marker
                    && entries_left > 9'd1;
  assign fifo_ready  = !second_half;
  assign take        = fifo_valid && !second_half;

  always_comb begin
    write      = 1'b0;
    write_addr = {7'h0, entry_index} | ADDR_MAP_ENTRY;
    write_data = low_half ? fifo_data[31:0] : fifo_data[63:32];
    drop       = 1'b0;
    state_next = state;

    if (fifo_marker) begin
      drop       = state != DISCARD;
      state_next = HEADER;
    end
    else begin
      case (state)
        HEADER: begin
          if (head_type == TYPE_CONFIG && count_ok && !fifo_last) begin
            state_next = CONFIG;
          end
          else if (head_type == TYPE_MAP && !fifo_last) begin
            write      = 1'b1;
            write_addr = ADDR_MAP_HDR;
            write_data = {1'b0, head_symbols, head_length, head_value};
            state_next = head_length == '0 ? COMMIT : ENTRIES;
          end
          else begin
            drop       = 1'b1;
            state_next = fifo_last ? HEADER : DISCARD;
          end
        end

        CONFIG: begin
          if (fifo_last != (writes_left == 7'd1)) begin
            drop       = 1'b1;
            state_next = fifo_last ? HEADER : DISCARD;
          end
          else begin
            write      = 1'b1;
            write_addr = fifo_data[63:48];
            write_data = fifo_data[31:0];
            state_next = fifo_last ? HEADER : CONFIG;
          end
        end

        ENTRIES: begin
          if (fifo_last) begin
            drop       = 1'b1;
            state_next = HEADER;
          end
          else begin
            write      = 1'b1;
            state_next = entries_left == 9'd1 ? COMMIT : ENTRIES;
          end
        end

        COMMIT: begin
          if (commit_ok) begin
            write      = 1'b1;
            write_addr = ADDR_MAP_COMMIT;
            write_data = {16'h0, frame};
            state_next = HEADER;
          end
          else begin
            drop       = 1'b1;
            state_next = fifo_last ? HEADER : DISCARD;
          end
        end

        default: begin
          state_next = fifo_last ? HEADER : DISCARD;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic entry_write;

  assign entry_write = fifo_valid && state == ENTRIES && write;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state    <= HEADER;
      low_half <= 1'b0;
    end
    else if (fifo_valid) begin
      low_half <= second_half;
      if (take) begin
        state <= state_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && state == HEADER) begin
      mask         <= fifo_data[55:48];
      writes_left  <= head_value[6:0];
      entries_left <= head_length;
      entry_index  <= '0;
      frame        <= head_value;
    end
    else begin
      if (take && state == CONFIG) begin
        writes_left <= writes_left - 1'b1;
      end
      if (entry_write) begin
        entries_left <= entries_left - 1'b1;
        entry_index  <= entry_index + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write bus and error count
  // ---------------------------------------------------------------------------

  logic [PARTS-1:0] write_mask;

  assign write_mask = state == HEADER ? fifo_data[55:48] : mask;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_valid <= '0;
    end
    else begin
      cfg_valid <= fifo_valid && write ? write_mask : '0;
    end
  end

  // A packet cut by a reset is dropped without a count
  assign reset_cut = fifo_marker && !fifo_last;

  // Address and data mean nothing without a valid, so they load every cycle
  always_ff @(posedge core_clk) begin
    cfg_addr <= write_addr;
    cfg_data <= write_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pkt_err <= '0;
    end
    else if (take && drop && !reset_cut && pkt_err != 8'hFF) begin
      pkt_err <= pkt_err + 1'b1;
    end
  end

endmodule
