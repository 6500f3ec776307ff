// ----------------------------------------------------------------------
// sanok_rcu.sv   Read-return coalescing unit, top level
// ----------------------------------------------------------------------

module sanok_rcu #(
  parameter int ORDER_DEPTH = 10
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_d2d,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_d2d_n,
  input  logic         rst_ring_n,

  // Test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [4:0]   req_id,
  input  logic [5:0]   req_tag,

  // Response port
  output logic         rsp_valid,
  output logic [4:0]   rsp_id,
  output logic [5:0]   rsp_tag,
  output logic         rsp_error,
  output logic [511:0] rsp_data,

  // D2D receive
  input  logic         d2d_rx_valid,
  input  logic [6:0]   d2d_rx_slot,
  input  logic         d2d_rx_beat,
  input  logic [255:0] d2d_rx_data,

  // D2D transmit
  output logic         d2d_tx_valid,
  output logic [6:0]   d2d_tx_slot,
  output logic [39:0]  d2d_tx_addr,
  input  logic         d2d_tx_credit,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [2:0]   ring_node_id
);

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic core_clk;
  logic d2d_clk;
  logic ring_clk;

  rcu_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  rcu_clock_mux u_d2d_clock_mux (
    .clk_func  (clk_d2d),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (d2d_clk)
  );

  rcu_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clk)
  );

  logic core_rst;
  logic d2d_rst;
  logic ring_rst;

  rcu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (rst_core_n),
    .rst       (core_rst)
  );

  rcu_reset_sync u_d2d_reset_sync (
    .clk       (d2d_clk),
    .rst_n_pin (rst_d2d_n),
    .rst       (d2d_rst)
  );

  rcu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (rst_ring_n),
    .rst       (ring_rst)
  );

  // Reset and drain states seen by the other domains
  logic link_in_reset;
  logic ring_in_reset;
  logic link_draining;
  logic draining;
  logic core_in_reset_link;
  logic core_in_reset_ring;

  rcu_sync #(.WIDTH(1)) u_link_reset_to_core (
    .clk (core_clk),
    .d   (d2d_rst),
    .q   (link_in_reset)
  );

  rcu_sync #(.WIDTH(1)) u_ring_reset_to_core (
    .clk (core_clk),
    .d   (ring_rst),
    .q   (ring_in_reset)
  );

  rcu_sync #(.WIDTH(1)) u_draining_to_core (
    .clk (core_clk),
    .d   (link_draining),
    .q   (draining)
  );

  rcu_sync #(.WIDTH(1)) u_core_reset_to_link (
    .clk (d2d_clk),
    .d   (core_rst),
    .q   (core_in_reset_link)
  );

  rcu_sync #(.WIDTH(1)) u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (core_rst),
    .q   (core_in_reset_ring)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Scan chains are stitched during implementation, so scan_in is left
  // unread here and scan_out is tied low.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Request pipeline
  // ----------------------------------------------------------------------

  // Stage H
  logic        h_valid;
  logic [39:0] h_addr;
  logic [4:0]  h_id;
  logic [5:0]  h_tag;
  logic        h_pop;
  logic [6:0]  h_index0;
  logic [6:0]  h_index1;
  logic        h_live0;
  logic        h_live1;

  // Hash banks
  logic        bank0_rd_enable;
  logic [6:0]  bank0_rd_addr;
  logic [63:0] bank0_rd_data;
  logic        bank0_wr_enable;
  logic [6:0]  bank0_wr_addr;
  logic [63:0] bank0_wr_data;
  logic        bank1_rd_enable;
  logic [6:0]  bank1_rd_addr;
  logic [63:0] bank1_rd_data;
  logic        bank1_wr_enable;
  logic [6:0]  bank1_wr_addr;
  logic [63:0] bank1_wr_data;

  // Decision
  logic        d_valid;
  logic        d_join;
  logic        d_entry;
  logic        d_bank;
  logic [6:0]  d_index;
  logic [39:0] d_addr;
  logic [4:0]  d_id;
  logic [5:0]  d_tag;
  logic [6:0]  d_slot;

  // Entries in stages C and W
  logic        c_entry_valid;
  logic        c_entry_bank;
  logic [6:0]  c_entry_index;
  logic [39:0] c_entry_addr;
  logic [6:0]  c_entry_slot;
  logic        w_entry_valid;
  logic        w_entry_bank;
  logic [6:0]  w_entry_index;
  logic [39:0] w_entry_addr;
  logic [6:0]  w_entry_slot;

  // Slot table commands
  logic        alloc_valid;
  logic        alloc_has_entry;
  logic        alloc_bank;
  logic [6:0]  alloc_index;
  logic        join_valid;
  logic [6:0]  join_slot;
  logic [6:0]  free_slot;
  logic        free_next_valid;
  logic [7:0]  free_slots;

  // Live bits
  logic        live_set_valid;
  logic        live_set_bank;
  logic [6:0]  live_set_index;
  logic        live_clear_valid;
  logic        live_clear_bank;
  logic [6:0]  live_clear_index;
  logic        live_clear_all;

  // Transmit FIFO write side
  logic        tx_push;
  logic [46:0] tx_data;
  logic        tx_room_next;
  logic        tx_wr_full;
  logic        tx_wr_halt;

  // Order queue push
  logic        oq_push_valid;
  logic [4:0]  oq_push_id;
  logic [6:0]  oq_push_slot;
  logic [5:0]  oq_push_tag;
  logic [31:0] oq_full;
  logic [31:0] oq_almost_full;

  // Slot states and completions
  logic [127:0] slot_done;
  logic [127:0] slot_failed;
  logic [127:0] slot_push_done;
  logic         completion_valid;
  logic [6:0]   completion_slot;
  logic         cmp_rd_pop;
  logic [6:0]   cmp_rd_data;
  logic         cmp_rd_empty;
  logic         cmp_rd_halt;

  // Serve register
  logic        serve_valid;
  logic [6:0]  serve_slot;

  // Events
  logic        ev_request;
  logic        ev_join;
  logic        ev_allocate;
  logic        ev_uncoalesced;

  rcu_request_in u_request_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_id        (req_id),
    .req_tag       (req_tag),
    .link_in_reset (link_in_reset),
    .draining      (draining),
    .wr_halt       (tx_wr_halt),
    .h_valid       (h_valid),
    .h_addr        (h_addr),
    .h_id          (h_id),
    .h_tag         (h_tag),
    .h_pop         (h_pop)
  );

  rcu_hash u_hash (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .h_valid          (h_valid),
    .h_addr           (h_addr),
    .h_index0         (h_index0),
    .h_index1         (h_index1),
    .h_live0          (h_live0),
    .h_live1          (h_live1),
    .bank0_rd_enable  (bank0_rd_enable),
    .bank0_rd_addr    (bank0_rd_addr),
    .bank1_rd_enable  (bank1_rd_enable),
    .bank1_rd_addr    (bank1_rd_addr),
    .live_set_valid   (live_set_valid),
    .live_set_bank    (live_set_bank),
    .live_set_index   (live_set_index),
    .live_clear_valid (live_clear_valid),
    .live_clear_bank  (live_clear_bank),
    .live_clear_index (live_clear_index),
    .live_clear_all   (live_clear_all)
  );

  rcu_sram_128x64 u_hash_bank0 (
    .wr_clk    (core_clk),
    .wr_enable (bank0_wr_enable),
    .wr_addr   (bank0_wr_addr),
    .wr_data   (bank0_wr_data),
    .rd_clk    (core_clk),
    .rd_enable (bank0_rd_enable),
    .rd_addr   (bank0_rd_addr),
    .rd_data   (bank0_rd_data)
  );

  rcu_sram_128x64 u_hash_bank1 (
    .wr_clk    (core_clk),
    .wr_enable (bank1_wr_enable),
    .wr_addr   (bank1_wr_addr),
    .wr_data   (bank1_wr_data),
    .rd_clk    (core_clk),
    .rd_enable (bank1_rd_enable),
    .rd_addr   (bank1_rd_addr),
    .rd_data   (bank1_rd_data)
  );

  rcu_probe u_probe (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .h_valid          (h_valid),
    .h_addr           (h_addr),
    .h_id             (h_id),
    .h_tag            (h_tag),
    .h_index0         (h_index0),
    .h_index1         (h_index1),
    .h_live0          (h_live0),
    .h_live1          (h_live1),
    .h_pop            (h_pop),
    .bank0_rd_data    (bank0_rd_data),
    .bank1_rd_data    (bank1_rd_data),
    .c_entry_valid    (c_entry_valid),
    .c_entry_bank     (c_entry_bank),
    .c_entry_index    (c_entry_index),
    .c_entry_addr     (c_entry_addr),
    .c_entry_slot     (c_entry_slot),
    .w_entry_valid    (w_entry_valid),
    .w_entry_bank     (w_entry_bank),
    .w_entry_index    (w_entry_index),
    .w_entry_addr     (w_entry_addr),
    .w_entry_slot     (w_entry_slot),
    .completion_valid (completion_valid),
    .completion_slot  (completion_slot),
    .link_in_reset    (link_in_reset),
    .wr_halt          (tx_wr_halt),
    .draining         (draining),
    .oq_full          (oq_full),
    .oq_almost_full   (oq_almost_full),
    .oq_push_valid    (oq_push_valid),
    .oq_push_id       (oq_push_id),
    .free_next_valid  (free_next_valid),
    .tx_room_next     (tx_room_next),
    .d_valid          (d_valid),
    .d_join           (d_join),
    .d_entry          (d_entry),
    .d_bank           (d_bank),
    .d_index          (d_index),
    .d_addr           (d_addr),
    .d_id             (d_id),
    .d_tag            (d_tag),
    .d_slot           (d_slot)
  );

  rcu_commit u_commit (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .d_valid         (d_valid),
    .d_join          (d_join),
    .d_entry         (d_entry),
    .d_bank          (d_bank),
    .d_index         (d_index),
    .d_addr          (d_addr),
    .d_id            (d_id),
    .d_tag           (d_tag),
    .d_slot          (d_slot),
    .free_slot       (free_slot),
    .link_in_reset   (link_in_reset),
    .wr_halt         (tx_wr_halt),
    .wr_full         (tx_wr_full),
    .tx_push         (tx_push),
    .tx_data         (tx_data),
    .tx_room_next    (tx_room_next),
    .c_entry_valid   (c_entry_valid),
    .c_entry_bank    (c_entry_bank),
    .c_entry_index   (c_entry_index),
    .c_entry_addr    (c_entry_addr),
    .c_entry_slot    (c_entry_slot),
    .w_entry_valid   (w_entry_valid),
    .w_entry_bank    (w_entry_bank),
    .w_entry_index   (w_entry_index),
    .w_entry_addr    (w_entry_addr),
    .w_entry_slot    (w_entry_slot),
    .alloc_valid     (alloc_valid),
    .alloc_has_entry (alloc_has_entry),
    .alloc_bank      (alloc_bank),
    .alloc_index     (alloc_index),
    .join_valid      (join_valid),
    .join_slot       (join_slot),
    .live_set_valid  (live_set_valid),
    .live_set_bank   (live_set_bank),
    .live_set_index  (live_set_index),
    .bank0_wr_enable (bank0_wr_enable),
    .bank0_wr_addr   (bank0_wr_addr),
    .bank0_wr_data   (bank0_wr_data),
    .bank1_wr_enable (bank1_wr_enable),
    .bank1_wr_addr   (bank1_wr_addr),
    .bank1_wr_data   (bank1_wr_data),
    .oq_push_valid   (oq_push_valid),
    .oq_push_id      (oq_push_id),
    .oq_push_slot    (oq_push_slot),
    .oq_push_tag     (oq_push_tag),
    .ev_request      (ev_request),
    .ev_join         (ev_join),
    .ev_allocate     (ev_allocate),
    .ev_uncoalesced  (ev_uncoalesced)
  );

  rcu_slot_table #(
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_slot_table (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_has_entry  (alloc_has_entry),
    .alloc_bank       (alloc_bank),
    .alloc_index      (alloc_index),
    .join_valid       (join_valid),
    .join_slot        (join_slot),
    .free_slot        (free_slot),
    .free_next_valid  (free_next_valid),
    .serve_valid      (serve_valid),
    .serve_slot       (serve_slot),
    .rd_empty         (cmp_rd_empty),
    .rd_data          (cmp_rd_data),
    .rd_halt          (cmp_rd_halt),
    .rd_pop           (cmp_rd_pop),
    .link_in_reset    (link_in_reset),
    .wr_halt          (tx_wr_halt),
    .slot_done        (slot_done),
    .slot_failed      (slot_failed),
    .slot_push_done   (slot_push_done),
    .completion_valid (completion_valid),
    .completion_slot  (completion_slot),
    .live_clear_valid (live_clear_valid),
    .live_clear_bank  (live_clear_bank),
    .live_clear_index (live_clear_index),
    .live_clear_all   (live_clear_all),
    .free_slots       (free_slots)
  );

  // ----------------------------------------------------------------------
  // Response side
  // ----------------------------------------------------------------------

  logic [31:0]      head_ready;
  logic [31:0][6:0] head_slot;
  logic [31:0][5:0] head_tag;
  logic [31:0]      pop;
  logic [4:0]       serve_id;
  logic [5:0]       serve_tag;
  logic [511:0]     line_data;

  rcu_order_queues #(
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_order_queues (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .oq_push_valid    (oq_push_valid),
    .oq_push_id       (oq_push_id),
    .oq_push_slot     (oq_push_slot),
    .oq_push_tag      (oq_push_tag),
    .slot_done        (slot_done),
    .slot_push_done   (slot_push_done),
    .completion_valid (completion_valid),
    .completion_slot  (completion_slot),
    .pop              (pop),
    .head_ready       (head_ready),
    .head_slot        (head_slot),
    .head_tag         (head_tag),
    .oq_full          (oq_full),
    .oq_almost_full   (oq_almost_full)
  );

  rcu_arbiter u_arbiter (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .head_ready  (head_ready),
    .head_slot   (head_slot),
    .head_tag    (head_tag),
    .pop         (pop),
    .serve_valid (serve_valid),
    .serve_id    (serve_id),
    .serve_tag   (serve_tag),
    .serve_slot  (serve_slot)
  );

  rcu_response u_response (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .serve_valid (serve_valid),
    .serve_id    (serve_id),
    .serve_tag   (serve_tag),
    .serve_slot  (serve_slot),
    .slot_failed (slot_failed),
    .rd_data     (line_data),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_tag     (rsp_tag),
    .rsp_error   (rsp_error),
    .rsp_data    (rsp_data)
  );

  // ----------------------------------------------------------------------
  // Crossing FIFOs and line store
  // ----------------------------------------------------------------------

  logic        tx_fifo_pop;
  logic [46:0] tx_fifo_data;
  logic        tx_fifo_empty;
  logic        tx_fifo_halt;
  logic        cmp_fifo_push;
  logic [6:0]  cmp_fifo_data;
  logic        cmp_fifo_full;
  logic        cmp_fifo_halt;

  rcu_async_fifo #(
    .WIDTH      (47),
    .DEPTH_LOG2 (3)
  ) u_tx_fifo (
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .test_enable (scan_en),
    .wr_push     (tx_push),
    .wr_data     (tx_data),
    .wr_full     (tx_wr_full),
    .wr_halt     (tx_wr_halt),
    .rd_clk      (d2d_clk),
    .rd_rst      (d2d_rst),
    .rd_pop      (tx_fifo_pop),
    .rd_data     (tx_fifo_data),
    .rd_empty    (tx_fifo_empty),
    .rd_halt     (tx_fifo_halt)
  );

  // Completions can arrive in every link cycle when returns interleave, and
  // the writer sees a pop about seven link cycles late, so eight entries
  // would leave no margin.
  rcu_async_fifo #(
    .WIDTH      (7),
    .DEPTH_LOG2 (4)
  ) u_completion_fifo (
    .wr_clk      (d2d_clk),
    .wr_rst      (d2d_rst),
    .test_enable (scan_en),
    .wr_push     (cmp_fifo_push),
    .wr_data     (cmp_fifo_data),
    .wr_full     (cmp_fifo_full),
    .wr_halt     (cmp_fifo_halt),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_pop      (cmp_rd_pop),
    .rd_data     (cmp_rd_data),
    .rd_empty    (cmp_rd_empty),
    .rd_halt     (cmp_rd_halt)
  );

  logic         ls_wr_valid;
  logic         ls_wr_beat;
  logic [6:0]   ls_wr_slot;
  logic [255:0] ls_wr_data;

  rcu_line_store u_line_store (
    .d2d_clk  (d2d_clk),
    .scan_en  (scan_en),
    .wr_valid (ls_wr_valid),
    .wr_beat  (ls_wr_beat),
    .wr_slot  (ls_wr_slot),
    .wr_data  (ls_wr_data),
    .core_clk (core_clk),
    .rd_valid (serve_valid),
    .rd_slot  (serve_slot),
    .rd_data  (line_data)
  );

  // ----------------------------------------------------------------------
  // D2D link
  // ----------------------------------------------------------------------

  logic       beat1_done;
  logic [6:0] beat1_slot;

  rcu_d2d_rx u_d2d_rx (
    .d2d_clk      (d2d_clk),
    .rst          (d2d_rst),
    .scan_en      (scan_en),
    .d2d_rx_valid (d2d_rx_valid),
    .d2d_rx_slot  (d2d_rx_slot),
    .d2d_rx_beat  (d2d_rx_beat),
    .d2d_rx_data  (d2d_rx_data),
    .ls_wr_valid  (ls_wr_valid),
    .ls_wr_beat   (ls_wr_beat),
    .ls_wr_slot   (ls_wr_slot),
    .ls_wr_data   (ls_wr_data),
    .beat1_done   (beat1_done),
    .beat1_slot   (beat1_slot)
  );

  rcu_d2d_tx u_d2d_tx (
    .d2d_clk       (d2d_clk),
    .rst           (d2d_rst),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset_link),
    .tx_fifo_empty (tx_fifo_empty),
    .tx_fifo_halt  (tx_fifo_halt),
    .tx_fifo_data  (tx_fifo_data),
    .tx_fifo_pop   (tx_fifo_pop),
    .beat1_done    (beat1_done),
    .beat1_slot    (beat1_slot),
    .cmp_fifo_push (cmp_fifo_push),
    .cmp_fifo_data (cmp_fifo_data),
    .cmp_fifo_full (cmp_fifo_full),
    .cmp_fifo_halt (cmp_fifo_halt),
    .draining      (link_draining),
    .d2d_tx_valid  (d2d_tx_valid),
    .d2d_tx_slot   (d2d_tx_slot),
    .d2d_tx_addr   (d2d_tx_addr),
    .d2d_tx_credit (d2d_tx_credit)
  );

  // ----------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------

  logic        csr_req_toggle;
  logic        csr_req_write;
  logic [7:0]  csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic        csr_ack_toggle;
  logic        csr_ack_error;
  logic [31:0] csr_ack_rdata;

  rcu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .core_in_reset  (core_in_reset_ring),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .csr_req_toggle (csr_req_toggle),
    .csr_req_write  (csr_req_write),
    .csr_req_addr   (csr_req_addr),
    .csr_req_wdata  (csr_req_wdata),
    .csr_ack_toggle (csr_ack_toggle),
    .csr_ack_error  (csr_ack_error),
    .csr_ack_rdata  (csr_ack_rdata)
  );

  rcu_csr u_csr (
    .core_clk       (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .ring_in_reset  (ring_in_reset),
    .csr_req_toggle (csr_req_toggle),
    .csr_req_write  (csr_req_write),
    .csr_req_addr   (csr_req_addr),
    .csr_req_wdata  (csr_req_wdata),
    .csr_ack_toggle (csr_ack_toggle),
    .csr_ack_error  (csr_ack_error),
    .csr_ack_rdata  (csr_ack_rdata),
    .ev_request     (ev_request),
    .ev_join        (ev_join),
    .ev_allocate    (ev_allocate),
    .ev_uncoalesced (ev_uncoalesced),
    .ev_response    (rsp_valid),
    .ev_error       (rsp_valid && rsp_error),
    .free_slots     (free_slots),
    .link_in_reset  (link_in_reset),
    .draining       (draining)
  );

endmodule
