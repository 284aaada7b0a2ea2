// ============================================================================
// conv_tail_burst.sv : splits a read segment into AXI bursts
// ============================================================================
module conv_tail_burst (
  input  logic        clk,
  input  logic        rst_n,

  // Segment of 8-byte entries from a base in 256-byte units. The offset
  // wraps by the mask, which is given for 16-byte beats.
  input  logic        segment_valid,
  output logic        segment_ready,
  input  logic [17:0] segment_base,
  input  logic [21:0] segment_offset,
  input  logic [20:0] segment_mask,
  input  logic [16:0] segment_count,
  input  logic [2:0]  segment_id,

  // Free entries in the destination buffer
  input  logic [8:0]  space,

  // Burst request to the AXI read unit
  output logic        burst_valid,
  input  logic        burst_grant,
  output logic [21:0] burst_address,
  output logic [3:0]  burst_length,
  output logic        burst_skip_first,
  output logic        burst_skip_last,
  output logic [5:0]  burst_entries,
  output logic [2:0]  burst_id
);

  logic        active;
  logic [17:0] base;
  logic [21:0] offset;
  logic [20:0] mask;
  logic [16:0] remaining;
  logic [2:0]  id;

  logic [5:0]  to_boundary;
  logic [5:0]  whole;
  logic        fits;
  logic [5:0]  entries;
  logic [20:0] masked;

  // Bursts stop at every 256-byte boundary, so none crosses 4 KB
  assign to_boundary     = 6'd32 - {1'b0, offset[4:0]};
  assign whole           = (remaining < {11'd0, to_boundary}) ? remaining[5:0] : to_boundary;
  assign fits            = (space >= {3'd0, whole});
  assign masked          = offset[21:1] & mask;

  // With room for 16 entries but not for the whole burst, an 8-beat burst
  // that ends on a beat boundary goes first. This keeps the delay stream
  // close behind the CMAC at large P, where a bin nearly fills the buffer.
  assign entries         = fits ? whole : (6'd16 - {5'd0, offset[0]});

  assign segment_ready    = !active;
  assign burst_valid      = active && (fits || (space >= 9'd16));
  assign burst_address    = {base, 4'd0} + {1'b0, masked};
  assign burst_length     = 4'(({5'd0, offset[0]} + entries - 6'd1) >> 1);
  assign burst_skip_first = offset[0];
  assign burst_skip_last  = offset[0] ^ entries[0];
  assign burst_entries    = entries;
  assign burst_id         = id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!active) begin
      active <= segment_valid && (segment_count != 17'd0);
    end else if (burst_grant && (remaining == {11'd0, entries})) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      base      <= segment_base;
      offset    <= segment_offset;
      mask      <= segment_mask;
      remaining <= segment_count;
      id        <= segment_id;
    end else if (burst_grant) begin
      offset    <= offset + {16'd0, entries};
      remaining <= remaining - {11'd0, entries};
    end
  end

endmodule
