// ============================================================================
// conv_tail_prefetch.sv : 256-entry read prefetch buffer on two RFs
// ============================================================================
module conv_tail_prefetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read beats from the AXI read unit
  input  logic         write_valid,
  input  logic         write_low,
  input  logic         write_high,
  input  logic [127:0] write_data,
  output logic [1:0]   written,

  // Entries to the consumer in arrival order. While direct is high, valid
  // only tells that the buffer holds an entry.
  output logic         entry_valid,
  output logic [63:0]  entry_data,
  input  logic         entry_pop,

  // Reads by buffer position, with the data in the next cycle. While direct
  // is high the consumer picks the entries and frees them in arrival order
  // through release.
  input  logic         direct,
  input  logic         direct_read,
  input  logic [7:0]   direct_address,
  input  logic [7:0]   release_count,
  output logic [7:0]   read_position,

  // Space reserved by issued bursts
  input  logic         reserve,
  input  logic [5:0]   reserve_count,
  output logic [8:0]   space,

  // Reserved entries, for the idle status
  output logic [8:0]   reserved
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  freed;
  logic        output_valid;
  logic        output_bank;

  logic        write_any;
  logic        write_both;
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic [6:0]  next_row;

  logic        bank0_write;
  logic        bank1_write;
  logic [6:0]  bank0_write_address;
  logic [63:0] bank0_write_data;
  logic [63:0] bank1_write_data;

  logic        read_issue;
  logic [7:0]  read_address;
  logic        bank0_read;
  logic        bank1_read;
  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;

  // Write routing
  // Entry e lives in bank e[0] at row e[7:1]. A beat with both halves valid
  // writes two consecutive entries, one in each bank.
  assign write_any   = write_valid && (write_low || write_high);
  assign write_both  = write_valid && write_low && write_high;
  assign first_data  = write_low ? write_data[63:0] : write_data[127:64];
  assign second_data = write_data[127:64];
  assign next_row    = write_pointer[7:1] + 7'd1;
  assign written     = {write_both, write_any && !write_both};

  assign bank0_write         = write_any && (!write_pointer[0] || write_both);
  assign bank1_write         = write_any && (write_pointer[0] || write_both);
  assign bank0_write_address = write_pointer[0] ? next_row : write_pointer[7:1];
  assign bank0_write_data    = write_pointer[0] ? second_data : first_data;
  assign bank1_write_data    = write_pointer[0] ? first_data : second_data;

  // Read issue
  assign read_issue   = !direct && (write_pointer != read_pointer) && (!output_valid || entry_pop);
  assign read_address = direct ? direct_address : read_pointer[7:0];
  assign bank0_read   = (read_issue && !read_pointer[0]) || (direct_read && !direct_address[0]);
  assign bank1_read   = (read_issue && read_pointer[0]) || (direct_read && direct_address[0]);
  assign freed        = direct ? {1'b0, release_count} : {8'd0, entry_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      output_valid  <= 1'b0;
      reserved      <= '0;
    end else begin
      if (write_any)
        write_pointer <= write_pointer + (write_both ? 9'd2 : 9'd1);
      if (read_issue)
        read_pointer <= read_pointer + 9'd1;
      else if (direct)
        read_pointer <= read_pointer + {1'b0, release_count};
      if (read_issue)
        output_valid <= 1'b1;
      else if (entry_pop)
        output_valid <= 1'b0;
      reserved <= reserved + (reserve ? {3'd0, reserve_count} : 9'd0) - freed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_bank <= 1'b0;
    else if (read_issue || direct_read)
      output_bank <= read_address[0];
  end

  assign entry_valid   = direct ? (write_pointer != read_pointer) : output_valid;
  assign entry_data    = output_bank ? bank1_read_data : bank0_read_data;
  assign space         = 9'd256 - reserved;
  assign read_position = read_pointer[7:0];

  // Register files
  conv_rf_128x64 u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank0_read),
    .read_address  (read_address[7:1]),
    .read_data     (bank0_read_data),
    .write_enable  (bank0_write),
    .write_address (bank0_write_address),
    .write_data    (bank0_write_data)
  );

  conv_rf_128x64 u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank1_read),
    .read_address  (read_address[7:1]),
    .read_data     (bank1_read_data),
    .write_enable  (bank1_write),
    .write_address (write_pointer[7:1]),
    .write_data    (bank1_write_data)
  );

endmodule
