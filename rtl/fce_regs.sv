// AHB-Lite register file of Issime-FCE. Every transfer has one wait state, at
// the end of which the write data and the read are taken, and the response
// then comes straight from registers. The response registers are not cleared
// by the reset, so a transfer taken while the port is closed is held with
// hreadyout low and performed once the port opens.

module fce_regs #(
  parameter int LANES = 8
) (
  input  logic        fabric_clk,
  input  logic        port_reset,
  input  logic        reset,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        start,
  output logic [10:6] hidden_size,
  output logic [19:0] vocab_count,
  output logic [7:0]  token_mask,
  output logic [31:0] ignore_index,
  output logic [31:0] loss_scale,
  input  logic        done,
  input  logic        aborted,
  input  logic        frame_error
);

  // Register map, by word address
  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] HIDDEN_SIZE = 3'd2;
  localparam logic [2:0] VOCAB_COUNT = 3'd3;
  localparam logic [2:0] TOKEN_MASK = 3'd4;
  localparam logic [2:0] IGNORE_INDEX = 3'd5;
  localparam logic [2:0] LOSS_SCALE = 3'd6;
  localparam logic [2:0] INFO = 3'd7;

  typedef enum logic [1:0] {
    NONE,
    ACCESS,
    ERROR
  } phase_t;

  phase_t      phase;
  logic [2:0]  phase_index;
  logic        phase_write;
  logic        phase_bad;

  logic        busy;
  logic        status_done;
  logic        status_aborted;
  logic        status_frame_error;

  // A data phase of ours always holds hreadyout low, so hready high in it means
  // the bus is not waiting on us: the state is left over from power-up and is
  // dropped.
  phase_t      bus_phase;

  assign bus_phase = ahb_hready ? NONE : phase;

  // Address phase
  logic        closed;
  logic        take;
  logic        bad_access;

  assign closed = port_reset || reset;
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad_access = ahb_haddr[7:5] != 3'd0 || ahb_haddr[1:0] != 2'd0 || ahb_hsize != 3'd2;

  // Checks at the end of the wait state
  logic        read_only;
  logic        config_register;
  logic        hidden_size_legal;
  logic        vocab_count_legal;
  logic        value_legal;
  logic        error;
  logic        store;
  logic        start_write;

  assign read_only = phase_index == STATUS || phase_index == INFO;
  assign config_register = phase_index >= HIDDEN_SIZE && phase_index <= LOSS_SCALE;
  assign hidden_size_legal = ahb_hwdata[31:11] == 21'd0
                          && ahb_hwdata[5:0] == 6'd0
                          && ahb_hwdata[10:6] != 5'd0
                          && !(ahb_hwdata[10] && ahb_hwdata[9:6] != 4'd0);
  assign vocab_count_legal = ahb_hwdata[31:20] == 12'd0 && ahb_hwdata[19:0] != 20'd0;

  always_comb begin
    case (phase_index)
      HIDDEN_SIZE: value_legal = hidden_size_legal;
      VOCAB_COUNT: value_legal = vocab_count_legal;
      default:     value_legal = 1'b1;
    endcase
  end

  assign error = phase_bad || (phase_write && (read_only || (config_register && busy) || !value_legal));
  assign store = bus_phase == ACCESS && !closed && phase_write && !error;
  assign start_write = store && phase_index == CTRL && ahb_hwdata[0] && !busy;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (phase_index)
      STATUS:       read_data = {28'd0, status_frame_error, status_aborted, status_done, busy};
      HIDDEN_SIZE:  read_data = {21'd0, hidden_size, 6'd0};
      VOCAB_COUNT:  read_data = {12'd0, vocab_count};
      TOKEN_MASK:   read_data = {24'd0, token_mask};
      IGNORE_INDEX: read_data = ignore_index;
      LOSS_SCALE:   read_data = loss_scale;
      INFO:         read_data = {28'd0, 4'(LANES)};
      default:      read_data = 32'd0;
    endcase
  end

  // Data-phase response
  // These registers have no reset. Outside a data phase of ours they follow
  // the bus, so they are defined one clock after the bus inputs are, and a
  // transfer taken in reset is still answered.
  always_ff @(posedge fabric_clk) begin
    case (bus_phase)
      ACCESS: begin
        if (closed) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
        end else if (error) begin
          phase <= ERROR;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else begin
          phase <= NONE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (!phase_write) begin
            ahb_hrdata <= read_data;
          end
        end
      end
      ERROR: begin
        phase <= NONE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end
      default: begin
        if (take) begin
          phase <= ACCESS;
          phase_index <= ahb_haddr[4:2];
          phase_write <= ahb_hwrite;
          phase_bad <= bad_access;
          ahb_hreadyout <= 1'b0;
        end else begin
          phase <= NONE;
          ahb_hreadyout <= 1'b1;
        end
        ahb_hresp <= 1'b0;
      end
    endcase
  end

  // Configuration
  always_ff @(posedge fabric_clk) begin
    if (reset) begin
      hidden_size <= 5'd16;
      vocab_count <= 20'd1;
      token_mask <= 8'hFF;
      ignore_index <= 32'hFFFF_FFFF;
      loss_scale <= 32'h3F80_0000;
    end else if (store) begin
      case (phase_index)
        HIDDEN_SIZE:  hidden_size <= ahb_hwdata[10:6];
        VOCAB_COUNT:  vocab_count <= ahb_hwdata[19:0];
        TOKEN_MASK:   token_mask <= ahb_hwdata[7:0];
        IGNORE_INDEX: ignore_index <= ahb_hwdata;
        LOSS_SCALE:   loss_scale <= ahb_hwdata;
        default:      ;
      endcase
    end
  end

  // Start and status
  always_ff @(posedge fabric_clk) begin
    if (reset) begin
      start <= 1'b0;
      busy <= 1'b0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_frame_error <= 1'b0;
    end else begin
      start <= start_write;
      if (start_write) begin
        busy <= 1'b1;
        status_done <= 1'b0;
        status_aborted <= 1'b0;
        status_frame_error <= 1'b0;
      end else if (done) begin
        busy <= 1'b0;
        status_done <= 1'b1;
        status_frame_error <= frame_error;
      end else if (aborted) begin
        busy <= 1'b0;
        status_aborted <= 1'b1;
      end
    end
  end

endmodule
