// AHB-Lite slave with the configuration registers, STATUS and the counter access sequence.
module ahb_registers
  import punata_met_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // CONFIGURATION CROSSING
  output config_t     bus_config,
  output logic        config_written,
  input  logic        config_pending,
  output logic        handshake_enable,

  // COUNTER CROSSING
  output logic        counter_issue,
  output logic [2:0]  counter_index,
  output logic        counter_write,
  input  logic        counter_idle,
  input  logic        counter_answer,
  input  logic        counter_error,
  input  logic [15:0] counter_value,

  input  logic        core_in_reset,
  input  logic        core_loaded
);

  localparam logic [31:0] ID_VALUE = 32'h504D_0003;

  typedef enum logic [2:0] {
    RESPONSE_OKAY,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND,
    RESPONSE_COUNTER_WAIT,
    RESPONSE_COUNTER_DONE
  } response_t;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_ID,
    READ_CTRL,
    READ_WINDOW,
    READ_THRESHOLD,
    READ_MIN_PT,
    READ_STATUS,
    READ_COUNTER
  } read_t;

  // Write selects, one per configuration register
  localparam int WRITE_CTRL = 0;
  localparam int WRITE_WINDOW = 1;
  localparam int WRITE_THRESHOLD = 2;
  localparam int WRITE_MIN_PT = 3;

  response_t  response;
  response_t  response_next;
  read_t      read_select;
  read_t      read_next;
  logic [3:0] write_select;
  logic [3:0] write_next;
  logic [1:0] holdoff;

  // ADDRESS PHASE DECODE
  // Byte and halfword reads inside a register's word are answered as reads of the whole word
  logic       address_phase;
  logic       word_access;
  logic       narrow_read;
  logic [3:0] word;
  logic       counter_access;
  logic       mapped;

  assign address_phase = hsel & htrans[1] & hready;
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign narrow_read = ~hwrite & ((hsize == 3'd0) | ((hsize == 3'd1) & ~haddr[0]));
  assign word = haddr[5:2];
  assign counter_access = word[3] & (word[2:0] != 3'd7);
  assign mapped = (word_access | narrow_read) & (haddr[11:6] == 6'd0) & ((word <= 4'd5) | counter_access);

  always_comb begin
    read_next = READ_NONE;
    write_next = '0;
    if (address_phase & mapped & ~hwrite) begin
      case (word)
        4'd0:    read_next = READ_ID;
        4'd1:    read_next = READ_CTRL;
        4'd2:    read_next = READ_WINDOW;
        4'd3:    read_next = READ_THRESHOLD;
        4'd4:    read_next = READ_MIN_PT;
        4'd5:    read_next = READ_STATUS;
        default: read_next = READ_COUNTER;
      endcase
    end
    if (address_phase & mapped & hwrite) begin
      write_next[WRITE_CTRL] = (word == 4'd1);
      write_next[WRITE_WINDOW] = (word == 4'd2);
      write_next[WRITE_THRESHOLD] = (word == 4'd3);
      write_next[WRITE_MIN_PT] = (word == 4'd4);
    end
  end

  // RESPONSE
  logic data_phase_end;

  // CORE AVAILABILITY
  // The core's reset level is held long enough for the synchronizer to see a reset of any length,
  // and the loaded flag stays low after it until the core has a set. A counter wait during which
  // either was seen ends with ERROR, because its answer may hold counts from after the reset.
  logic core_unavailable;
  logic wait_interrupted;
  logic counter_failed;

  assign core_unavailable = core_in_reset | ~core_loaded;
  assign counter_failed = counter_error | wait_interrupted;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      wait_interrupted <= 1'b0;
    end else if (response == RESPONSE_COUNTER_WAIT) begin
      wait_interrupted <= wait_interrupted | core_unavailable;
    end else begin
      wait_interrupted <= 1'b0;
    end
  end

  assign hreadyout = (response == RESPONSE_OKAY) | (response == RESPONSE_ERROR_SECOND) | ((response == RESPONSE_COUNTER_DONE) & ~counter_failed);
  assign hresp = (response == RESPONSE_ERROR_FIRST) | (response == RESPONSE_ERROR_SECOND) | ((response == RESPONSE_COUNTER_DONE) & counter_failed);
  assign data_phase_end = hreadyout;

  assign counter_issue = (response == RESPONSE_COUNTER_WAIT) & counter_idle;

  always_comb begin
    response_next = response;
    case (response)
      RESPONSE_ERROR_FIRST: begin
        response_next = RESPONSE_ERROR_SECOND;
      end
      RESPONSE_COUNTER_WAIT: begin
        if (counter_answer) begin
          response_next = RESPONSE_COUNTER_DONE;
        end
      end
      default: begin
        response_next = RESPONSE_OKAY;
      end
    endcase

    if ((response == RESPONSE_COUNTER_DONE) & counter_failed) begin
      response_next = RESPONSE_ERROR_SECOND;
    end else if (data_phase_end & address_phase) begin
      if (!mapped) begin
        response_next = RESPONSE_ERROR_FIRST;
      end else if (counter_access & core_unavailable) begin
        response_next = RESPONSE_ERROR_FIRST;
      end else if (counter_access) begin
        response_next = RESPONSE_COUNTER_WAIT;
      end else begin
        response_next = RESPONSE_OKAY;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response <= RESPONSE_OKAY;
      read_select <= READ_NONE;
      write_select <= '0;
    end else begin
      response <= response_next;
      if (data_phase_end) begin
        read_select <= read_next;
        write_select <= write_next;
      end
    end
  end

  // COUNTER ACCESS
  always_ff @(posedge hclk) begin
    if (data_phase_end & address_phase & counter_access) begin
      counter_index <= word[2:0];
      counter_write <= hwrite;
    end
  end

  // HANDSHAKE HOLD-OFF
  // Both handshakes wait three cycles after hresetn, so that an acknowledge of a request cut
  // short by the reset has left its synchronizer before a new request is raised.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  assign handshake_enable = (holdoff == 2'd0);

  // CONFIGURATION REGISTERS
  logic [3:0] register_clk;

  for (genvar index = 0; index < 4; index++) begin : g_register_gate
    clock_gate u_register_gate (
      .clk         (hclk),
      .enable      (write_select[index] | ~hresetn),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  logic [1:0]  lane_enable;
  logic [8:0]  win_eta;
  logic [8:0]  win_phi;
  logic [15:0] neutral_threshold;
  logic [15:0] link_min_pt;

  always_ff @(posedge register_clk[WRITE_CTRL]) begin
    if (!hresetn) begin
      lane_enable <= CONFIG_RESET.lane_enable;
    end else begin
      lane_enable <= hwdata[1:0];
    end
  end

  always_ff @(posedge register_clk[WRITE_WINDOW]) begin
    if (!hresetn) begin
      win_eta <= CONFIG_RESET.win_eta;
      win_phi <= CONFIG_RESET.win_phi;
    end else begin
      win_eta <= hwdata[8:0];
      win_phi <= hwdata[24:16];
    end
  end

  always_ff @(posedge register_clk[WRITE_THRESHOLD]) begin
    if (!hresetn) begin
      neutral_threshold <= CONFIG_RESET.neutral_threshold;
    end else begin
      neutral_threshold <= hwdata[15:0];
    end
  end

  always_ff @(posedge register_clk[WRITE_MIN_PT]) begin
    if (!hresetn) begin
      link_min_pt <= CONFIG_RESET.link_min_pt;
    end else begin
      link_min_pt <= hwdata[15:0];
    end
  end

  assign bus_config.lane_enable = lane_enable;
  assign bus_config.win_eta = win_eta;
  assign bus_config.win_phi = win_phi;
  assign bus_config.neutral_threshold = neutral_threshold;
  assign bus_config.link_min_pt = link_min_pt;

  assign config_written = (write_select != 4'd0);

  // READ DATA
  always_comb begin
    case (read_select)
      READ_ID:        hrdata = ID_VALUE;
      READ_CTRL:      hrdata = {30'd0, lane_enable};
      READ_WINDOW:    hrdata = {7'd0, win_phi, 7'd0, win_eta};
      READ_THRESHOLD: hrdata = {16'd0, neutral_threshold};
      READ_MIN_PT:    hrdata = {16'd0, link_min_pt};
      READ_STATUS:    hrdata = {30'd0, core_in_reset, config_pending};
      READ_COUNTER:   hrdata = {16'd0, counter_value};
      default:        hrdata = '0;
    endcase
  end

  // Sequential transfers are taken like nonsequential ones, and unused data bits are ignored
  logic unused_inputs;

  assign unused_inputs = ^{htrans[0], hwdata[31:25]};

endmodule
