// Types and register offsets of the top level
package usid_top_pkg;

  // Update queue entry
  typedef struct packed {
    logic        raw;
    logic [2:0]  table_code;
    logic [9:0]  index;
    logic [43:0] data;
  } update_entry_t;

  // Register word addresses (byte offset / 4)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_UPD_DATA0 = 10'h002;
  localparam logic [9:0] REG_UPD_DATA1 = 10'h003;
  localparam logic [9:0] REG_UPD_PUSH = 10'h004;
  localparam logic [9:0] REG_IRQ_CLEAR = 10'h005;
  localparam logic [9:0] REG_COUNTER_FIRST = 10'h008;
  localparam logic [9:0] REG_COUNTER_LAST = 10'h00F;

  localparam logic [15:0] ID_MAGIC = 16'h5553;

  // Core-domain selects carried with a handshake request
  localparam logic [3:0] CORE_IRQ_CLEAR = 4'h5;

endpackage
