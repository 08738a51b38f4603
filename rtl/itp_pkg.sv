// Shared sizes and field layouts of the Zincite-ITP block.
package itp_pkg;

  // SIZING
  localparam int NUM_WALKERS = 6;
  localparam int WALKER_ID_W = 4;
  localparam int DEMAND_QUEUE_DEPTH = 8;

  // ADDRESS WIDTHS
  localparam int VA_W = 57;
  localparam int VPN_W = 45;
  localparam int REGION_W = 40;
  localparam int PA_W = 52;
  localparam int PPN_W = 40;
  localparam int LINE_W = 46;
  localparam int ASID_W = 12;
  localparam int EPOCH_W = 4;
  localparam int PAYLOAD_W = 56;
  localparam int ATTR_W = 8;

  // PTE FIELDS
  localparam int PTE_P = 0;
  localparam int PTE_RW = 1;
  localparam int PTE_US = 2;
  localparam int PTE_PWT = 3;
  localparam int PTE_PCD = 4;
  localparam int PTE_A = 5;
  localparam int PTE_D = 6;
  localparam int PTE_PS = 7;
  localparam int PTE_G = 8;
  localparam int PTE_XD = 63;

  // RESPONSE ATTRIBUTE BITS
  localparam int ATTR_RW = 0;
  localparam int ATTR_US = 1;
  localparam int ATTR_PWT = 2;
  localparam int ATTR_PCD = 3;
  localparam int ATTR_A = 4;
  localparam int ATTR_D = 5;
  localparam int ATTR_G = 6;
  localparam int ATTR_XD = 7;

  // INVALIDATION KINDS
  localparam logic [1:0] INV_VA = 2'd0;
  localparam logic [1:0] INV_ASID = 2'd1;
  localparam logic [1:0] INV_ALL = 2'd2;

  // WALK KINDS
  localparam logic [1:0] WALK_DEMAND = 2'd0;
  localparam logic [1:0] WALK_LOOKAHEAD = 2'd1;
  localparam logic [1:0] WALK_DELTA = 2'd2;

  // MBIST BUS
  typedef struct packed {
    logic       run;    // wrapper muxes select the controller
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wbit;   // write background, replicated over the word
    logic       cmp;    // compare the word read by this access
    logic       ebit;   // expected background of that read
    logic       clear;  // clear the sticky fail bit
  } mbist_bus_t;

endpackage
