package maesteg_pkg;

  // search width
  parameter int GROUPS_PER_CYCLE = 4;

  // sensor and bank geometry
  parameter int HALF_STRIPS = 512;
  parameter int GROUPS = 64;
  parameter int BANKS = 8;
  parameter int RING_DEPTH = 64;
  parameter int BANK_ADDR_WIDTH = 9;

  // counters and queues
  parameter int CROSSING_WIDTH = 10;
  parameter int SLOT_WIDTH = 9;
  parameter int SEED_QUEUE_DEPTH = 16;
  parameter int FIFO_ADDR_WIDTH = 8;
  parameter int ACCEPT_DELAY_SLOTS = 88;
  parameter int STUB_AGE_SLOTS = 6;
  parameter int SEED_LAST_START = 24;

  // stub word
  parameter logic [19:0] IDLE_STUB = 20'h00008;

  // front-end port order
  parameter int PORT_TOP0 = 0;
  parameter int PORT_TOP1 = 1;
  parameter int PORT_ROWA0 = 2;
  parameter int PORT_ROWA1 = 3;
  parameter int PORT_ROWB0 = 4;
  parameter int PORT_ROWB1 = 5;

endpackage
