// Credit counter of one channel

module wbf_ctrl_credit #(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int DUE_BITS = QUEUE_DEPTH + 1,
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 2)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [DUE_BITS-1:0] due,
  output logic                credit
);

  logic [COUNT_BITS-1:0] balance;
  logic [DUE_BITS-1:0]   last_due;
  logic [COUNT_BITS-1:0] owed;
  logic                  owing;
  logic                  credit_next;
  logic [COUNT_BITS-1:0] balance_next;

  // Add the credits that fell due last cycle
  // The balance is one below zero after a pulse paid for a credit that fell
  // due in the same cycle, so the count of that credit is left to this add,
  // which keeps it off the late grant path.
  always_comb begin
    owed = balance;
    for (int i = 0; i < DUE_BITS; i++) begin
      owed = owed + COUNT_BITS'(last_due[i]);
    end
  end

  // Pulse while any credit is owed
  // Only the OR of the credits due now is late, so it picks between the
  // balance after a pulse and minus one or zero.
  assign owing = owed != '0;
  assign credit_next = owing | (|due);
  assign balance_next = owing ? owed - 1'b1 : {COUNT_BITS{|due}};

  always_ff @(posedge clk) begin
    if (reset) begin
      balance <= COUNT_BITS'(QUEUE_DEPTH);
      last_due <= '0;
      credit <= 1'b0;
    end else begin
      balance <= balance_next;
      last_due <= due;
      credit <= credit_next;
    end
  end

endmodule
