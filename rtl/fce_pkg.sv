// Shared types of the Issime-FCE core

package fce_pkg;

  typedef enum logic [1:0] {
    OP_LOGIT   = 2'd0,
    OP_DHIDDEN = 2'd1,
    OP_DWEIGHT = 2'd2,
    OP_DRAIN   = 2'd3
  } op_kind_e;

  // One issued operation, as the sequencer registers it. An operation with
  // valid low does no datapath work but may still carry a beat marker.
  typedef struct packed {
    logic       valid;
    op_kind_e   kind;
    logic       group_b;
    logic [2:0] token;
    logic [6:0] word;
    logic       first_row;
    logic       pass2;
    logic       last_word;
    logic       first_term;
    logic       last_term;
    logic       target_row;
    logic       beat;
  } op_t;

  localparam logic [31:0] FP32_MINUS_ZERO = 32'h8000_0000;

  // Beats of the gradient queue, and so the sequencer's credits
  localparam int GRAD_QUEUE_DEPTH = 4;

  // Edges from issue to the logit at the statistics or gradient unit
  localparam int LOGIT_LATENCY = 18;

endpackage
