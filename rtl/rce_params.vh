// ---------------------------------------------------------------
// rce_params.vh  Common sizes and beat codes
// ---------------------------------------------------------------

// Every module that needs a size includes this file, and few use all of
// them, so unused-parameter lint is off for the file.
/* verilator lint_off UNUSEDPARAM */

// sizes
localparam integer BATCH_CONTEXTS      = 6;
localparam integer SLOT_BITS           = 3;
localparam integer COMPLETION_DEPTH    = 16;
localparam integer PARTITIONS          = 4;
localparam integer CONTEXTS            = 128;
localparam integer CONTEXT_BITS        = 7;
localparam integer RULES_PER_PARTITION = 256;
localparam integer VECTOR_BITS         = 256;
localparam integer BANKS               = 4;
localparam integer BANK_BITS           = 64;
localparam integer MASK_MACROS         = 4;
localparam integer MASK_ROWS           = 64;
localparam integer HIT_BITS            = MASK_MACROS * BATCH_CONTEXTS;

// partition beat operations
localparam [2:0]   OP_IDLE             = 3'd0;
localparam [2:0]   OP_LOAD             = 3'd1;
localparam [2:0]   OP_STEP             = 3'd2;
localparam [2:0]   OP_MASK_READ        = 3'd3;
localparam [2:0]   OP_MASK_WRITE       = 3'd4;
localparam [2:0]   OP_FRAGMENT_READ    = 3'd5;
localparam [2:0]   OP_FRAGMENT_WRITE   = 3'd6;

/* verilator lint_on UNUSEDPARAM */
