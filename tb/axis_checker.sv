// =============================================================================
// axis_checker.sv
// AXI4-Stream protocol assertions at one MAC port
// =============================================================================

// own_rst_n is the reset pin of the port's clock domain and peer_rst_n that
// of the other domain. The pins reach the logic through synchronizers, so
// the reset rules apply only after a grace of a few port clock edges.
module axis_checker #(
  parameter string NAME           = "axis",
  parameter bit    DUT_IS_SOURCE  = 1'b1,
  parameter int    OWN_GRACE      = 5,
  parameter int    PEER_GRACE     = 8
) (
  input  logic        clk,
  input  logic        own_rst_n,
  input  logic        peer_rst_n,
  input  logic        tvalid,
  input  logic        tready,
  input  logic        tlast,
  input  logic [7:0]  tkeep,
  input  logic [63:0] tdata,
  output int          errors
);

  int own_age;
  int peer_age;
  bit armed;

  initial begin
    errors   = 0;
    own_age  = 0;
    peer_age = 0;
    armed    = 1'b0;
  end

  // Edges since each reset pin fell
  always @(posedge clk) begin
    own_age  <= own_rst_n  ? 0 : (own_age  < 1000 ? own_age  + 1 : own_age);
    peer_age <= peer_rst_n ? 0 : (peer_age < 1000 ? peer_age + 1 : peer_age);
    if (own_rst_n && peer_rst_n && own_age == 0 && peer_age == 0) begin
      armed <= 1'b1;
    end
  end

  function automatic void report(string rule);
    errors++;
    $display("ERROR %0t ps %s: %s (tvalid %b tready %b tlast %b tkeep %h tdata %h)",
             $time, NAME, rule, tvalid, tready, tlast, tkeep, tdata);
  endfunction

  // Source holds a beat until it is taken
  a_valid_held : assert property (@(posedge clk) disable iff (!own_rst_n)
                                  tvalid && !tready |=> tvalid)
    else report("tvalid dropped before tready");

  a_beat_stable : assert property (@(posedge clk) disable iff (!own_rst_n)
                                   tvalid && !tready |=> $stable(tdata) && $stable(tkeep) && $stable(tlast))
    else report("beat changed while waiting for tready");

  // No transfer into logic in reset
  generate
    if (DUT_IS_SOURCE) begin : g_source
      a_no_valid_in_reset : assert property (@(posedge clk)
                                             own_age >= OWN_GRACE |-> !tvalid)
        else report("tvalid while own domain in reset");

      a_known_valid : assert property (@(posedge clk) disable iff (!armed)
                                       !$isunknown(tvalid))
        else report("tvalid unknown");

      a_known_beat : assert property (@(posedge clk) disable iff (!armed)
                                      tvalid |-> !$isunknown({tdata, tkeep, tlast}))
        else report("beat unknown while valid");

      a_keep : assert property (@(posedge clk) disable iff (!own_rst_n)
                                tvalid |-> tkeep == 8'hFF)
        else report("tkeep not 8'hFF");
    end
    else begin : g_sink
      a_no_ready_in_reset : assert property (@(posedge clk)
                                             own_age >= OWN_GRACE || peer_age >= PEER_GRACE |-> !tready)
        else report("tready while a domain is in reset");

      a_known_ready : assert property (@(posedge clk) disable iff (!armed)
                                       !$isunknown(tready))
        else report("tready unknown");

      a_source_idle_in_reset : assert property (@(posedge clk)
                                                !own_rst_n |-> !tvalid)
        else report("testbench offered a beat during its own reset");
    end
  endgenerate

endmodule
