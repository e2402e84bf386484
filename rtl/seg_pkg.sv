// Shared widths, register addresses and the configuration bundle of Haedus-SEG.
package seg_pkg;

  // SIZES
  localparam int MAX_WIDTH = 5120;            // pixels a line

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PAGE_SIZE = 8'h01;
  localparam logic [7:0] ADDR_BACKGROUND = 8'h02;
  localparam logic [7:0] ADDR_PIXEL = 8'h03;
  localparam logic [7:0] ADDR_CLASS_SIZE = 8'h04;
  localparam logic [7:0] ADDR_CLASS_SHARE = 8'h05;
  localparam logic [7:0] ADDR_TAG = 8'h06;
  localparam logic [7:0] ADDR_COMMIT = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ERRORS = 8'h09;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0A;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0B;
  localparam logic [7:0] ADDR_PAGES = 8'h0C;
  localparam logic [7:0] ADDR_RECORDS = 8'h0D;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h0E;

  localparam logic [31:0] ID_VALUE = 32'h5345_4701;

  // ERROR EVENTS
  localparam int ERR_SHORT_LINE = 0;
  localparam int ERR_LONG_LINE = 1;
  localparam int ERR_LINE_START = 2;
  localparam int ERR_PAGE_CUT = 3;
  localparam int ERR_OUTSIDE_PAGE = 4;
  localparam int ERR_LABEL_OVERFLOW = 5;
  localparam int ERR_COUNT = 6;

  // CLASSES AND TAGS
  localparam logic [1:0] CLASS_BACKGROUND = 2'd0;
  localparam logic [1:0] CLASS_TEXT = 2'd1;
  localparam logic [1:0] CLASS_HALFTONE = 2'd2;
  localparam logic [1:0] CLASS_PHOTO = 2'd3;

  // CONFIGURATION BUNDLE
  typedef struct packed {
    logic [12:0] width;              // pixels, even, 16 to 5120
    logic [12:0] height;             // lines, 1 to 6600
    logic [7:0]  band_lines;         // histogram band height, 0 reads as 1
    logic [7:0]  background_init;    // level of the first two bands
    logic [7:0]  fg_threshold;
    logic [7:0]  edge_threshold;
    logic [2:0]  halftone_transitions;
    logic [11:0] text_max_height;    // cell rows
    logic [11:0] text_max_width;     // cell columns
    logic [7:0]  text_edge;          // edges per cell, in 1/64
    logic [7:0]  halftone_share;     // halftone cells, in 1/256
    logic [7:0]  tag_background;     // foreground pixels, in 1/256
    logic [7:0]  tag_halftone;       // transitions, in 1/256
    logic [7:0]  tag_text;           // edge pixels, in 1/256
  } config_t;

  localparam config_t CONFIG_RESET = '{
    width: 13'd5120,
    height: 13'd6600,
    band_lines: 8'd32,
    background_init: 8'd240,
    fg_threshold: 8'd48,
    edge_threshold: 8'd40,
    halftone_transitions: 3'd3,
    text_max_height: 12'd200,
    text_max_width: 12'd1024,
    text_edge: 8'd64,
    halftone_share: 8'd64,
    tag_background: 8'd8,
    tag_halftone: 8'd48,
    tag_text: 8'd24
  };

  // STATUS BUNDLE, PIXEL TO REGISTER SIDE
  typedef struct packed {
    logic [31:0]         pages;
    logic [31:0]         records;
    logic [31:0]         overflow_cells;
    logic [7:0]          background;
    logic                busy;          // page in progress
    logic                configured;    // a configuration received since the pixel reset
    logic                page_done;     // event since the last bundle
    logic [ERR_COUNT-1:0] errors;       // events since the last bundle
  } status_t;

endpackage
