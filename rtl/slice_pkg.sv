// Types and encodings shared by the units of a slice.
package slice_pkg;

  // TAG STATES
  localparam logic [2:0] STATE_I       = 3'd0;
  localparam logic [2:0] STATE_V       = 3'd1;
  localparam logic [2:0] STATE_FILL    = 3'd2;
  localparam logic [2:0] STATE_REFETCH = 3'd3;

  // OPERATION KINDS
  localparam logic [2:0] KIND_LOOKUP  = 3'd1;
  localparam logic [2:0] KIND_UPDATE  = 3'd2;
  localparam logic [2:0] KIND_SNOOP   = 3'd3;
  localparam logic [2:0] KIND_INSTALL = 3'd4;
  localparam logic [2:0] KIND_SEND    = 3'd5;
  localparam logic [2:0] KIND_FLUSH   = 3'd6;

  // WHERE AN OPERATION CAME FROM
  localparam logic [1:0] SOURCE_PORT   = 2'd0;
  localparam logic [1:0] SOURCE_WAIT   = 2'd1;
  localparam logic [1:0] SOURCE_REPLAY = 2'd2;
  localparam logic [1:0] SOURCE_ASIDE  = 2'd3;

  // TRACKER ENTRY KINDS
  localparam logic [1:0] ENTRY_FREE    = 2'd0;
  localparam logic [1:0] ENTRY_MISS    = 2'd1;
  localparam logic [1:0] ENTRY_REFETCH = 2'd2;
  localparam logic [1:0] ENTRY_EVICT   = 2'd3;

  // AGENT REQUESTS
  localparam logic [1:0] REQ_READ_OWN    = 2'd0;
  localparam logic [1:0] REQ_DIRTY_EVICT = 2'd1;
  localparam logic [1:0] REQ_CLEAN_EVICT = 2'd2;

  // LOOKUP FIELD OPERATIONS
  localparam logic [2:0] OP_READ = 3'd0;

  // TAG WORD: {dirty, entry, state, tag}
  typedef struct packed {
    logic        dirty;
    logic [4:0]  entry;
    logic [2:0]  state;
    logic [14:0] tag;
  } tag_word_t;

  // OPERATION IN THE PIPELINE
  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [1:0]  source;
    logic [23:0] qpn;      // flush: set in bits 8:3
    logic [2:0]  op;       // lookup operation; send: bit 0 marks snoop data
    logic [23:0] arg;
    logic [7:0]  tag;
    logic [7:0]  sid;
    logic [4:0]  entry;    // install, send, waiting lookup
    logic        missed;   // status bit 0 of a lookup already decided
    logic        fixed;    // the way is named, not looked up
    logic [1:0]  way;
  } op_t;

  // RESULT OF THE RESOLVE STEP IN S3
  typedef struct packed {
    logic        proceed;      // continues past S3
    logic        tag_write;
    logic [1:0]  tag_way;
    tag_word_t   tag_word;
    logic        array_read;
    logic        array_write;
    logic        lb_read;
    logic [5:0]  lb_row;
    logic [15:0] lb_words;     // words taken from the line buffer in S4
    logic        park;         // S4 line goes to the line buffer
    logic [5:0]  park_row;
    logic        respond;      // lookup response on the return stream
    logic [1:0]  status;
    logic        zero;         // response data is zero
    logic        field;        // apply the lookup's field operation
    logic        update;       // take words 0 to 7 from the update holding register
    logic        send;         // writeback on the writeback stream
    logic        release_update;
  } action_t;

endpackage
