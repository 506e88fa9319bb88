// ============================================================================
// kf_merge_receive.sv : two-entry result buffer behind a tile
// ============================================================================

module kf_merge_receive #(
  parameter int WIDTH = 101
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_accept,

  output logic             head_valid,
  output logic [1:0]       head_slot,
  output logic [WIDTH-1:0] entry_data [2],
  input  logic             head_pop
);

  logic [1:0]             entry_valid_q;
  logic                   write_pointer_q;
  logic                   read_pointer_q;
  logic [1:0]             head_slot_q;
  logic [1:0]             entry_valid_next;
  logic                   read_pointer_next;

  // The tile sends only against credits; a result beyond them is dropped
  assign write_accept = write_valid & !entry_valid_q[write_pointer_q];

  always_comb begin
    entry_valid_next  = entry_valid_q;
    read_pointer_next = read_pointer_q;
    if (write_accept) begin
      entry_valid_next[write_pointer_q] = 1'b1;
    end
    if (head_pop) begin
      entry_valid_next[read_pointer_q] = 1'b0;
      read_pointer_next                = !read_pointer_q;
    end
  end

  // The head entry is kept one-hot in registers of its own, because it
  // selects the merge stage's 101-bit multiplexer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q   <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      head_slot_q     <= '0;
    end else begin
      entry_valid_q   <= entry_valid_next;
      read_pointer_q  <= read_pointer_next;
      head_slot_q[0]  <= entry_valid_next[0] & !read_pointer_next;
      head_slot_q[1]  <= entry_valid_next[1] &  read_pointer_next;
      if (write_accept) begin
        write_pointer_q <= !write_pointer_q;
      end
    end
  end

  // The merge stage selects the head entry in its own multiplexer
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    kf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_accept & (write_pointer_q == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry_data[index] = data_q;
  end

  assign head_valid = |head_slot_q;
  assign head_slot  = head_slot_q;

endmodule
