package taikodrum_tb_pkg;

  typedef struct {
    int line_cycles;
    int lines;
    int first_active;
    int sync;
    int burst_start;
    int burst_length;
    int active_start;
    int active_length;
    int pixels;
  } raster_format_t;

  function automatic raster_format_t raster_format(input int code);
    raster_format_t format;
    format = '{2200, 750, 26, 88, 108, 80, 360, 1708, 1280};
    case (code)
      1: format.line_cycles = 5280;
      2: format.line_cycles = 4400;
      3: format.line_cycles = 2640;
      4: format.line_cycles = 2200;
      default: format = '{3520, 1125, 42, 132, 160, 120, 640, 2560, 1920};
    endcase
    return format;
  endfunction

  function automatic int input_line_cycles(input raster_format_t format);
    return format.line_cycles * 3 / 4;
  endfunction

  // register map
  localparam logic [7:0] REG_RASTER = 8'h00;
  localparam logic [7:0] REG_M00 = 8'h01;
  localparam logic [7:0] REG_M01 = 8'h02;
  localparam logic [7:0] REG_M02 = 8'h03;
  localparam logic [7:0] REG_M10 = 8'h04;
  localparam logic [7:0] REG_M11 = 8'h05;
  localparam logic [7:0] REG_M12 = 8'h06;
  localparam logic [7:0] REG_M20 = 8'h07;
  localparam logic [7:0] REG_M21 = 8'h08;
  localparam logic [7:0] REG_M22 = 8'h09;
  localparam logic [7:0] REG_OFF0 = 8'h0A;
  localparam logic [7:0] REG_OFF1 = 8'h0B;
  localparam logic [7:0] REG_OFF2 = 8'h0C;
  localparam logic [7:0] REG_WIN = 8'h0D;
  localparam logic [7:0] REG_NCO_FCW_LO = 8'h0E;
  localparam logic [7:0] REG_NCO_FCW_HI = 8'h0F;
  localparam logic [7:0] REG_BURST_AMP = 8'h10;
  localparam logic [7:0] REG_PE_GAIN = 8'h11;
  localparam logic [7:0] REG_BLANK_LVL = 8'h12;
  localparam logic [7:0] REG_SYNC_LVL = 8'h13;
  localparam logic [7:0] REG_NCO_PHASE = 8'h14;

  localparam logic [7:0] PACKET_ID = 8'h51;

  // packet bytes in transmission order, byte 0 in bits 7:0
  function automatic logic [63:0] packet(input logic [7:0] address, input logic [15:0] data,
                                         input logic [7:0] identifier = PACKET_ID,
                                         input logic [7:0] checksum_error = 8'h00);
    logic [7:0] checksum;
    checksum = identifier + address + data[15:8] + data[7:0];
    checksum = checksum ^ checksum_error;
    return {checksum, data[7:0], data[15:8], address, identifier, 8'hFF, 8'hFF, 8'h00};
  endfunction

  function automatic logic [7:0] timing_word(input bit vertical, input bit horizontal);
    return {1'b1, 1'b0, vertical, horizontal, vertical ^ horizontal, horizontal, vertical, vertical ^ horizontal};
  endfunction

  localparam int PATTERN_RAMP = 0;
  localparam int PATTERN_VIRUS = 1;

  // ramp lines 0 to 11 over and over, so that twelve expected lines check every line of a field
  localparam int PATTERN_RAMP12 = 2;

  function automatic logic [15:0] pattern_pixel(input int pattern, input int line, input int n);
    int pair;
    int luma;
    int chroma;
    pair = n >> 1;
    if (pattern == PATTERN_VIRUS) begin
      luma = n % 2 == 1 ? 235 : 16;
      chroma = 128;
    end else begin
      if (pattern == PATTERN_RAMP12)
        line = line % 12;
      luma = 16 + (3 * n + 5 * line) % 220;
      if (n % 2 == 0)
        chroma = 128 + (7 * pair + line) % 97 - 48;
      else
        chroma = 128 + (5 * pair + 3 * line) % 89 - 44;
    end
    return {luma[7:0], chroma[7:0]};
  endfunction

  // test access port
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A7D1001;
  localparam int BOUNDARY_LENGTH = 42;
  localparam int MBIST_STAT_LENGTH = 10;

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // a stuck cell that the line-store macro model shows on port B reads while BIST_EN is high
  int fault_bank = -1;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

endpackage
