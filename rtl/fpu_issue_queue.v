// ---------------------------------------------------------------------------
// fpu_issue_queue.v
// Four-entry FIFO with a registered head
// ---------------------------------------------------------------------------

module fpu_issue_queue #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             write,
  input  wire [WIDTH-1:0] write_data,
  input  wire             push,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty
);

  // The oldest entry sits in its own register, so that DEC reads it straight
  // from a flop. The other three wait in a ring behind it.
  reg             head_valid;
  reg [WIDTH-1:0] head_data;
  reg [WIDTH-1:0] entry [0:2];
  reg [2:0]       stored;
  reg [1:0]       tail;
  reg [1:0]       front;

  wire ring_empty = ~|stored;
  wire refill     = ~head_valid | pop;
  wire ring_push  = push & ~(refill & ring_empty);
  wire ring_pop   = pop & ~ring_empty;

  wire [WIDTH-1:0] ring_head = (front == 2'd0) ? entry[0] :
                               (front == 2'd1) ? entry[1] : entry[2];

  wire [1:0] tail_next  = (tail == 2'd2) ? 2'd0 : tail + 2'd1;
  wire [1:0] front_next = (front == 2'd2) ? 2'd0 : front + 2'd1;

  // Head register
  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= ~ring_empty | push;
    end
  end

  always @(posedge clk) begin
    if (refill) begin
      head_data <= ring_empty ? write_data : ring_head;
    end
  end

  // Ring. The tail is written ahead of the push, which is decided late in
  // the cycle, and the entry only counts once it is pushed.
  always @(posedge clk) begin
    if (write) begin
      entry[tail] <= write_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stored <= 3'd0;
      tail   <= 2'd0;
      front  <= 2'd0;
    end else begin
      if (ring_push) begin
        stored[tail] <= 1'b1;
        tail         <= tail_next;
      end
      if (ring_pop) begin
        stored[front] <= 1'b0;
        front         <= front_next;
      end
    end
  end

  assign head  = head_data;
  assign empty = ~head_valid;

endmodule
