// ============================================================================
// conv_tail_fifo.sv : small register FIFO
// ============================================================================
module conv_tail_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  empty,
  output logic                  full,
  output logic [DEPTH_BITS:0]   count
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [DEPTH_BITS:0]   write_pointer;
  logic [DEPTH_BITS:0]   read_pointer;

  assign count = write_pointer - read_pointer;
  assign empty = (write_pointer == read_pointer);
  assign full  = (count == DEPTH[DEPTH_BITS:0]);
  assign head  = entries[read_pointer[DEPTH_BITS-1:0]];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer[DEPTH_BITS-1:0]] <= push_data;
  end

endmodule
