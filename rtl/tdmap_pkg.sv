package tdmap_pkg;

  // stream and segment lanes
  localparam int STREAMS = 2;
  localparam int SEGMENTS = 4;
  localparam int LANES = STREAMS * SEGMENTS;

  // tone and word formats
  localparam int LLR_BITS = 5;
  localparam int LLRS_PER_TONE = 12;
  localparam int WEIGHT_BITS = 6;
  localparam int IN_TONE_BITS = LLRS_PER_TONE * LLR_BITS + WEIGHT_BITS;
  localparam int TONE_BITS = LLRS_PER_TONE * LLR_BITS;
  localparam int WORD_BITS = 2 * TONE_BITS;
  localparam int DET_BITS = LANES * IN_TONE_BITS;
  localparam int DEC_LLRS = 96;
  localparam int DEC_BITS = DEC_LLRS * LLR_BITS;

  // symbol framing
  localparam int BINS = 1024;
  localparam int MASK_WORDS = 256;
  localparam int BANK_WORDS = 256;
  localparam int BANK_DATA_BITS = 128;

  // RU size codes of RU_CFG
  localparam logic [2:0] RU26 = 3'd0;
  localparam logic [2:0] RU52 = 3'd1;
  localparam logic [2:0] RU106 = 3'd2;
  localparam logic [2:0] RU242 = 3'd3;
  localparam logic [2:0] RU484 = 3'd4;
  localparam logic [2:0] RU996 = 3'd5;

  // configuration carried with each symbol
  typedef struct packed {
    logic [3:0] seg_mask;
    logic [2:0] ru_size;
    logic [8:0] stride;
  } sym_cfg_t;

  function automatic logic [9:0] ru_data_tones(input logic [2:0] ru);
    case (ru)
      RU26: return 10'd24;
      RU52: return 10'd48;
      RU106: return 10'd102;
      RU242: return 10'd234;
      RU484: return 10'd468;
      default: return 10'd980;
    endcase
  endfunction

  function automatic logic [4:0] ru_distance(input logic [2:0] ru);
    case (ru)
      RU26: return 5'd1;
      RU52: return 5'd3;
      RU106: return 5'd6;
      RU242: return 5'd9;
      RU484: return 5'd12;
      default: return 5'd20;
    endcase
  endfunction

  function automatic logic [5:0] ru_columns(input logic [2:0] ru);
    case (ru)
      RU26: return 6'd24;
      RU52: return 6'd16;
      RU106: return 6'd17;
      RU242: return 6'd26;
      RU484: return 6'd39;
      default: return 6'd49;
    endcase
  endfunction

  function automatic logic [4:0] ru_word_columns(input logic [2:0] ru);
    case (ru)
      RU26: return 5'd12;
      RU52: return 5'd8;
      RU106: return 5'd9;
      RU242: return 5'd13;
      RU484: return 5'd20;
      default: return 5'd25;
    endcase
  endfunction

  function automatic logic [8:0] ru_words(input logic [2:0] ru);
    case (ru)
      RU26: return 9'd12;
      RU52: return 9'd24;
      RU106: return 9'd54;
      RU242: return 9'd117;
      RU484: return 9'd240;
      default: return 9'd500;
    endcase
  endfunction

  function automatic logic ru_cfg_valid(input logic [2:0] ru, input logic [3:0] seg_mask);
    case (seg_mask)
      4'b0001, 4'b0010, 4'b0100, 4'b1000: return ru <= RU996;
      4'b0011, 4'b1100, 4'b1111: return ru == RU996;
      default: return 1'b0;
    endcase
  endfunction

endpackage
