// AXI4-Stream rules for an output stream of issime_fce
module fce_stream_checker #(
  parameter string NAME = "stream",
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             reset_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  logic             offered = 0;
  logic [WIDTH-1:0] offered_payload = '0;
  logic             reset_seen = 0;

  initial errors = 0;

  // A core reset may withdraw a beat, so the rule pauses from the edge that
  // samples core_rst_n low until one edge after it is sampled high again.
  always @(posedge clk) begin
    if (enable) begin
      assert (!$isunknown(valid) && !$isunknown(ready))
      else begin
        errors++;
        $display("%0.3f ns: %s: unknown valid or ready", $realtime, NAME);
      end

      if (offered && reset_n && !reset_seen) begin
        assert (valid)
        else begin
          errors++;
          $display("%0.3f ns: %s: valid fell before the beat was taken", $realtime, NAME);
        end

        assert (!valid || payload === offered_payload)
        else begin
          errors++;
          $display("%0.3f ns: %s: beat changed while waiting: was %h, now %h", $realtime, NAME,
                   offered_payload, payload);
        end
      end
    end

    reset_seen = !reset_n;
    offered = enable && valid && !ready;
    offered_payload = payload;
  end

endmodule
