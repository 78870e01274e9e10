// Sizes, word fields and the row control word of the units
package met_pkg;

  localparam int LANES = 8;
  localparam int PHASES = 3;
  localparam int ROWS = LANES * PHASES;
  localparam int COLUMNS = 72;
  localparam int LAST_SLOT = COLUMNS + 1;

  localparam int WORD_BITS = 240;
  localparam int RESULT_BITS = 80;
  localparam int ET_BITS = 10;
  localparam int VERTICAL_BITS = 12;
  localparam int THRESHOLD_BITS = 14;
  localparam int WEIGHT_BITS = 8;
  localparam int HALF_PRODUCT_BITS = 14;
  localparam int PRODUCT_BITS = 18;
  localparam int WEIGHTED_BITS = 23;
  localparam int PLAIN_BITS = 15;
  localparam int TRIG_BITS = 12;
  localparam int ENTRY_BITS = 24;
  localparam int SLOT_BITS = 7;
  localparam int INDEX_BITS = 7;
  localparam int ADDRESS_BITS = 8;
  localparam int TAG_BITS = 8;
  localparam int FIELD_BITS = 18;

  // header and configuration word fields
  localparam int THRESHOLD_LSB = 192;
  localparam int TAG_LSB = 208;
  localparam int HEADER_BITS = TAG_LSB + TAG_BITS;
  localparam int ADDRESS_LSB = 24;
  localparam int CONFIG_BITS = ADDRESS_LSB + ADDRESS_BITS;
  localparam int READ_FLAG = CONFIG_BITS;

  // One row of block sums on its way from the history to the column sums
  typedef struct packed {
    logic valid;
    logic [PHASES-1:0] phase;
    logic first;
    logic last;
    logic [INDEX_BITS-1:0] index;
  } row_control_t;

endpackage
