`define XCHECK_LINK_SIGNALS(PORT) \
  logic         PORT``_rx_valid; \
  logic         PORT``_rx_vc; \
  logic         PORT``_rx_up; \
  logic [15:0]  PORT``_rx_head; \
  logic [127:0] PORT``_rx_data; \
  logic [1:0]   PORT``_rx_credit; \
  logic         PORT``_tx_valid; \
  logic         PORT``_tx_vc; \
  logic         PORT``_tx_up; \
  logic [15:0]  PORT``_tx_head; \
  logic [127:0] PORT``_tx_data; \
  logic [1:0]   PORT``_tx_credit;

`define XCHECK_LINK_IDLE(PORT) \
  PORT``_rx_valid = 1'b0; \
  PORT``_rx_vc = 1'b0; \
  PORT``_rx_up = neighbors_up; \
  PORT``_rx_head = '0; \
  PORT``_rx_data = '0; \
  PORT``_tx_credit = '0;

`define XCHECK_LINK_SAMPLE(PORT, NAME) \
  note({NAME, "_rx_credit"}, PORT``_rx_credit); \
  note({NAME, "_tx_valid"}, {1'b0, PORT``_tx_valid}); \
  note({NAME, "_tx_up"}, {1'b0, PORT``_tx_up}); \
  note_channel({NAME, "_tx_vc"}, PORT``_tx_vc, PORT``_tx_valid);
