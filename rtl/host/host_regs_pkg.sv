// Register addresses and constants of the host port.
package host_regs_pkg;

  // IDENTITY
  localparam logic [31:0] ID_VALUE      = 32'h4348_4246;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // CONTROL AND STATUS
  localparam logic [14:0] ADDR_ID         = 15'h0000;
  localparam logic [14:0] ADDR_VERSION    = 15'h0001;
  localparam logic [14:0] ADDR_CTRL       = 15'h0002;
  localparam logic [14:0] ADDR_STATUS     = 15'h0003;
  localparam logic [14:0] ADDR_ALARM      = 15'h0004;
  localparam logic [14:0] ADDR_ALARM_MASK = 15'h0005;
  localparam logic [14:0] ADDR_SOUNDING   = 15'h0006;

  // CONFIGURATION
  localparam logic [14:0] ADDR_DOPPLER_CLASS = 15'h0010;
  localparam logic [14:0] ADDR_INGEST_WINDOW = 15'h0011;
  localparam logic [14:0] ADDR_T_SNR         = 15'h0012;
  localparam logic [14:0] ADDR_T_DS0         = 15'h0013;
  localparam logic [14:0] ADDR_T_WIDE        = 15'h0015;
  localparam logic [14:0] ADDR_RHO_0         = 15'h0018;
  localparam logic [14:0] ADDR_G_0           = 15'h001C;

  // GAINS OF SPREAD BINS 1 TO 3
  // G_d_k of class d and bin k is at ADDR_G_BIN + 4d + k.
  localparam logic [14:0] ADDR_G_BIN         = 15'h0050;

  // COUNTERS
  localparam logic [14:0] ADDR_RX_GOOD        = 15'h0020;
  localparam logic [14:0] ADDR_RX_CRC_ERR     = 15'h0021;
  localparam logic [14:0] ADDR_RX_FRAME_ERR   = 15'h0022;
  localparam logic [14:0] ADDR_RX_DROP        = 15'h0023;
  localparam logic [14:0] ADDR_RX_RELOCK      = 15'h0024;
  localparam logic [14:0] ADDR_CORE_OPENED    = 15'h0028;
  localparam logic [14:0] ADDR_CORE_COMMITTED = 15'h0029;
  localparam logic [14:0] ADDR_CORE_OLD       = 15'h002A;
  localparam logic [14:0] ADDR_CORE_DUPLICATE = 15'h002B;
  localparam logic [14:0] ADDR_CORE_STALE     = 15'h002C;
  localparam logic [14:0] ADDR_CORE_LOST      = 15'h002D;
  localparam logic [14:0] ADDR_CORE_DEADLINE  = 15'h002E;
  localparam logic [14:0] ADDR_TX_SENT        = 15'h0030;
  localparam logic [14:0] ADDR_CAL_REFUSED    = 15'h0031;
  localparam logic [14:0] ADDR_CFG_REFUSED    = 15'h0032;

  // LANE STATISTICS
  // Lane p starts at ADDR_LANE + 8p.
  localparam logic [14:0] ADDR_LANE       = 15'h0040;
  localparam int          LANE_BLOCK      = 0;
  localparam int          LANE_P_LOW      = 1;
  localparam int          LANE_P_HIGH     = 2;
  localparam int          LANE_E1_LOW     = 3;
  localparam int          LANE_E1_HIGH    = 4;
  localparam int          LANE_E2_LOW     = 5;
  localparam int          LANE_E2_HIGH    = 6;

  // WINDOWS
  localparam logic [14:0] ADDR_CAL_I    = 15'h1000;
  localparam logic [14:0] ADDR_CAL_Q    = 15'h1400;
  localparam logic [14:0] ADDR_AL_STATS = 15'h2000;

  // CTRL BITS
  localparam int CTRL_RX_RESET   = 0;
  localparam int CTRL_CORE_RESET = 1;
  localparam int CTRL_TX_RESET   = 2;
  localparam int CTRL_REG_RESET  = 3;
  localparam int CTRL_CAL_COMMIT = 8;

  // STATUS BITS
  localparam int STATUS_LINK_UP        = 0;
  localparam int STATUS_RX_LOCKED      = 1;
  localparam int STATUS_COMMIT_PENDING = 2;
  localparam int STATUS_CAL_ACTIVE     = 3;
  localparam int STATUS_INGEST_VALID   = 4;
  localparam int STATUS_OB_OVERRUN     = 5;
  localparam int STATUS_RX_IN_RESET    = 8;
  localparam int STATUS_CORE_IN_RESET  = 9;
  localparam int STATUS_TX_IN_RESET    = 10;
  localparam int STATUS_RX_OLD         = 12;
  localparam int STATUS_CORE_OLD       = 13;
  localparam int STATUS_TX_OLD         = 14;

  // ALARM BITS
  localparam int ALARM_LINK     = 0;
  localparam int ALARM_DEADLINE = 1;
  localparam int ALARM_FAULT    = 2;

endpackage
