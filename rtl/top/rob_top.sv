module rob_top (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        arr_valid,
  input  logic [95:0] arr_hdr,
  output logic        arr_ready,

  output logic        rel0_valid,
  output logic [95:0] rel0_hdr,
  input  logic        rel0_ready,
  output logic        rel1_valid,
  output logic [95:0] rel1_hdr,
  input  logic        rel1_ready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        pwr_vddr_en,
  input  logic        pwr_vddr_good,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic        reset_sync_n;
  logic        core_reset;

  // arrival and peer table
  logic        accept_enable;
  logic        head_valid;
  logic [95:0] head_hdr;
  logic        head_take;
  logic        arrival_quiet;
  logic        lookup_valid;
  logic [1:0]  lookup_kind;
  logic [95:0] lookup_hdr;
  logic [27:0] lookup_entry;
  logic [11:0] lookup_new;
  logic        table_cleared;
  logic        table_idle;
  logic [38:0] table_read_data;

  // distributor and bypass
  logic        room;
  logic        bypass_room;
  logic [3:0]  bus_valid;
  logic        bus_op;
  logic [95:0] bus_hdr;
  logic [8:0]  bus_local;
  logic [15:0] bus_init_seq;
  logic        bypass_in_valid;
  logic [95:0] bypass_in_hdr;
  logic        ordered_off;
  logic        distributor_quiet;
  logic        distributor_empty;
  logic        bypass_valid;
  logic [95:0] bypass_hdr;
  logic        bypass_take;
  logic        bypass_empty;
  logic [137:0] bypass_read_data;

  // merge
  logic [3:0]  out_credit;
  logic        merge_quiet;
  logic        lane0_valid;
  logic        lane1_valid;

  // apb and registers
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        peer_request_valid;
  logic        peer_request_write;
  logic [10:0] peer_index;
  logic [27:0] peer_data;
  logic        peer_done;
  logic [27:0] peer_entry;
  logic        slices_on;

  // power
  logic        slice_rst_n;
  logic        slice_reset;
  logic        data_clamp_next;
  logic        status_clamp_next;
  logic        route_to_slices;
  logic        slices_accept;
  logic [1:0]  power_state;
  logic        stopping;
  logic        all_init_done;
  logic        all_idle;
  logic        lost_valid;
  logic [10:0] lost_amount;
  logic        rail_fault;
  logic        rail_fault_clear;
  logic        fault_seen;
  logic [1:0]  held_headers;

  // mbist
  logic        mbist_request;
  logic        mbist_started;
  logic        mbist_done;
  logic [12:0] mbist_status;
  logic [3:0]  mbist_run;
  logic        mbist_enable;
  logic        table_mbist_read;
  logic        table_mbist_write;
  logic        bypass_mbist_read;
  logic        bypass_mbist_write;
  logic [10:0] mbist_address;
  logic        mbist_data;
  logic        top_quiet;

  // slice outputs before and after the clamps
  logic         slice0_in_credit;
  logic         slice0_out_valid;
  logic [95:0]  slice0_out_hdr;
  logic         slice0_init_done;
  logic         slice0_idle;
  logic [8:0]   slice0_used_slots;
  logic [1:0]   slice0_drop_late;
  logic [1:0]   slice0_drop_dup;
  logic [1:0]   slice0_drop_full;
  logic [1:0]   slice0_drop_flush;
  logic         slice0_mbist_done;
  logic         slice0_mbist_fail;
  logic [3:0]   slice0_scan_out;

  logic         slice1_in_credit;
  logic         slice1_out_valid;
  logic [95:0]  slice1_out_hdr;
  logic         slice1_init_done;
  logic         slice1_idle;
  logic [8:0]   slice1_used_slots;
  logic [1:0]   slice1_drop_late;
  logic [1:0]   slice1_drop_dup;
  logic [1:0]   slice1_drop_full;
  logic [1:0]   slice1_drop_flush;
  logic         slice1_mbist_done;
  logic         slice1_mbist_fail;
  logic [3:0]   slice1_scan_out;

  logic         slice2_in_credit;
  logic         slice2_out_valid;
  logic [95:0]  slice2_out_hdr;
  logic         slice2_init_done;
  logic         slice2_idle;
  logic [8:0]   slice2_used_slots;
  logic [1:0]   slice2_drop_late;
  logic [1:0]   slice2_drop_dup;
  logic [1:0]   slice2_drop_full;
  logic [1:0]   slice2_drop_flush;
  logic         slice2_mbist_done;
  logic         slice2_mbist_fail;
  logic [3:0]   slice2_scan_out;

  logic         slice3_in_credit;
  logic         slice3_out_valid;
  logic [95:0]  slice3_out_hdr;
  logic         slice3_init_done;
  logic         slice3_idle;
  logic [8:0]   slice3_used_slots;
  logic [1:0]   slice3_drop_late;
  logic [1:0]   slice3_drop_dup;
  logic [1:0]   slice3_drop_full;
  logic [1:0]   slice3_drop_flush;
  logic         slice3_mbist_done;
  logic         slice3_mbist_fail;
  logic [3:0]   slice3_scan_out;

  logic [3:0]  in_credit;
  logic [3:0]  out_valid;
  logic [95:0] out_hdr [4];
  logic [3:0]  init_done;
  logic [3:0]  idle;
  logic [8:0]  used_slots [4];
  logic [8:0]  used_slots_q [4];
  logic [1:0]  drop_late [4];
  logic [1:0]  drop_dup [4];
  logic [1:0]  drop_full [4];
  logic [1:0]  drop_flush [4];
  logic [3:0]  slice_mbist_done;
  logic [3:0]  slice_mbist_fail;
  logic        unused_scan;

  rob_reset u_reset (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .reset_sync_n (reset_sync_n),
    .core_reset   (core_reset)
  );

  // arrival path
  rob_arrival u_arrival (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_sync_n  (reset_sync_n),
    .arr_valid     (arr_valid),
    .arr_hdr       (arr_hdr),
    .arr_ready     (arr_ready),
    .accept_enable (accept_enable),
    .head_valid    (head_valid),
    .head_hdr      (head_hdr),
    .head_take     (head_take),
    .quiet         (arrival_quiet)
  );

  rob_peer_table u_peer_table (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_hdr        (head_hdr),
    .head_take       (head_take),
    .arrival_quiet   (arrival_quiet),
    .accept_enable   (accept_enable),
    .room            (room),
    .mbist_started   (mbist_started),
    .request_valid   (peer_request_valid),
    .request_write   (peer_request_write),
    .request_index   (peer_index),
    .request_data    (peer_data),
    .request_done    (peer_done),
    .request_entry   (peer_entry),
    .lookup_valid    (lookup_valid),
    .lookup_kind     (lookup_kind),
    .lookup_hdr      (lookup_hdr),
    .lookup_entry    (lookup_entry),
    .lookup_new      (lookup_new),
    .cleared         (table_cleared),
    .idle            (table_idle),
    .mbist_enable    (mbist_enable),
    .mbist_read      (table_mbist_read),
    .mbist_write     (table_mbist_write),
    .mbist_address   (mbist_address),
    .mbist_data      (mbist_data),
    .mbist_read_data (table_read_data)
  );

  rob_distributor u_distributor (
    .clk             (core_clk),
    .reset           (core_reset),
    .slice_reset     (slice_reset),
    .route_to_slices (route_to_slices),
    .slices_accept   (slices_accept),
    .lookup_valid    (lookup_valid),
    .lookup_kind     (lookup_kind),
    .lookup_hdr      (lookup_hdr),
    .lookup_entry    (lookup_entry),
    .lookup_new      (lookup_new),
    .room            (room),
    .bus_valid       (bus_valid),
    .bus_op          (bus_op),
    .bus_hdr         (bus_hdr),
    .bus_local       (bus_local),
    .bus_init_seq    (bus_init_seq),
    .in_credit       (in_credit),
    .bypass_valid    (bypass_in_valid),
    .bypass_hdr      (bypass_in_hdr),
    .bypass_room     (bypass_room),
    .held_headers    (held_headers),
    .ordered_off     (ordered_off),
    .slices_quiet    (distributor_quiet),
    .empty           (distributor_empty)
  );

  rob_bypass u_bypass (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .in_valid        (bypass_in_valid),
    .in_hdr          (bypass_in_hdr),
    .room            (bypass_room),
    .head_valid      (bypass_valid),
    .head_hdr        (bypass_hdr),
    .head_take       (bypass_take),
    .empty           (bypass_empty),
    .mbist_enable    (mbist_enable),
    .mbist_read      (bypass_mbist_read),
    .mbist_write     (bypass_mbist_write),
    .mbist_address   (mbist_address[4:0]),
    .mbist_data      (mbist_data),
    .mbist_read_data (bypass_read_data)
  );

  rob_slice u_slice0 (
    .core_clk    (core_clk),
    .slice_rst_n (slice_rst_n),
    .in_valid    (bus_valid[0]),
    .in_op       (bus_op),
    .in_hdr      (bus_hdr),
    .in_local    (bus_local),
    .in_init_seq (bus_init_seq),
    .in_credit   (slice0_in_credit),
    .out_valid   (slice0_out_valid),
    .out_hdr     (slice0_out_hdr),
    .out_credit  (out_credit[0]),
    .init_done   (slice0_init_done),
    .idle        (slice0_idle),
    .used_slots  (slice0_used_slots),
    .drop_late   (slice0_drop_late),
    .drop_dup    (slice0_drop_dup),
    .drop_full   (slice0_drop_full),
    .drop_flush  (slice0_drop_flush),
    .mbist_run   (mbist_run[0]),
    .mbist_done  (slice0_mbist_done),
    .mbist_fail  (slice0_mbist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (slice0_scan_out)
  );

  rob_iso u_iso0 (
    .clk               (core_clk),
    .reset             (core_reset),
    .reset_sync_n      (reset_sync_n),
    .test_mode         (test_mode),
    .data_clamp_next   (data_clamp_next),
    .status_clamp_next (status_clamp_next),
    .slice_in_credit   (slice0_in_credit),
    .slice_out_valid   (slice0_out_valid),
    .slice_out_hdr     (slice0_out_hdr),
    .slice_init_done   (slice0_init_done),
    .slice_idle        (slice0_idle),
    .slice_used_slots  (slice0_used_slots),
    .slice_drop_late   (slice0_drop_late),
    .slice_drop_dup    (slice0_drop_dup),
    .slice_drop_full   (slice0_drop_full),
    .slice_drop_flush  (slice0_drop_flush),
    .slice_mbist_done  (slice0_mbist_done),
    .slice_mbist_fail  (slice0_mbist_fail),
    .slice_scan_out    (slice0_scan_out),
    .in_credit         (in_credit[0]),
    .out_valid         (out_valid[0]),
    .out_hdr           (out_hdr[0]),
    .init_done         (init_done[0]),
    .idle              (idle[0]),
    .used_slots        (used_slots[0]),
    .drop_late         (drop_late[0]),
    .drop_dup          (drop_dup[0]),
    .drop_full         (drop_full[0]),
    .drop_flush        (drop_flush[0]),
    .mbist_done        (slice_mbist_done[0]),
    .mbist_fail        (slice_mbist_fail[0]),
    .scan_out          (scan_out[3:0])
  );

  rob_slice u_slice1 (
    .core_clk    (core_clk),
    .slice_rst_n (slice_rst_n),
    .in_valid    (bus_valid[1]),
    .in_op       (bus_op),
    .in_hdr      (bus_hdr),
    .in_local    (bus_local),
    .in_init_seq (bus_init_seq),
    .in_credit   (slice1_in_credit),
    .out_valid   (slice1_out_valid),
    .out_hdr     (slice1_out_hdr),
    .out_credit  (out_credit[1]),
    .init_done   (slice1_init_done),
    .idle        (slice1_idle),
    .used_slots  (slice1_used_slots),
    .drop_late   (slice1_drop_late),
    .drop_dup    (slice1_drop_dup),
    .drop_full   (slice1_drop_full),
    .drop_flush  (slice1_drop_flush),
    .mbist_run   (mbist_run[1]),
    .mbist_done  (slice1_mbist_done),
    .mbist_fail  (slice1_mbist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (slice1_scan_out)
  );

  rob_iso u_iso1 (
    .clk               (core_clk),
    .reset             (core_reset),
    .reset_sync_n      (reset_sync_n),
    .test_mode         (test_mode),
    .data_clamp_next   (data_clamp_next),
    .status_clamp_next (status_clamp_next),
    .slice_in_credit   (slice1_in_credit),
    .slice_out_valid   (slice1_out_valid),
    .slice_out_hdr     (slice1_out_hdr),
    .slice_init_done   (slice1_init_done),
    .slice_idle        (slice1_idle),
    .slice_used_slots  (slice1_used_slots),
    .slice_drop_late   (slice1_drop_late),
    .slice_drop_dup    (slice1_drop_dup),
    .slice_drop_full   (slice1_drop_full),
    .slice_drop_flush  (slice1_drop_flush),
    .slice_mbist_done  (slice1_mbist_done),
    .slice_mbist_fail  (slice1_mbist_fail),
    .slice_scan_out    (slice1_scan_out),
    .in_credit         (in_credit[1]),
    .out_valid         (out_valid[1]),
    .out_hdr           (out_hdr[1]),
    .init_done         (init_done[1]),
    .idle              (idle[1]),
    .used_slots        (used_slots[1]),
    .drop_late         (drop_late[1]),
    .drop_dup          (drop_dup[1]),
    .drop_full         (drop_full[1]),
    .drop_flush        (drop_flush[1]),
    .mbist_done        (slice_mbist_done[1]),
    .mbist_fail        (slice_mbist_fail[1]),
    .scan_out          (scan_out[7:4])
  );

  rob_slice u_slice2 (
    .core_clk    (core_clk),
    .slice_rst_n (slice_rst_n),
    .in_valid    (bus_valid[2]),
    .in_op       (bus_op),
    .in_hdr      (bus_hdr),
    .in_local    (bus_local),
    .in_init_seq (bus_init_seq),
    .in_credit   (slice2_in_credit),
    .out_valid   (slice2_out_valid),
    .out_hdr     (slice2_out_hdr),
    .out_credit  (out_credit[2]),
    .init_done   (slice2_init_done),
    .idle        (slice2_idle),
    .used_slots  (slice2_used_slots),
    .drop_late   (slice2_drop_late),
    .drop_dup    (slice2_drop_dup),
    .drop_full   (slice2_drop_full),
    .drop_flush  (slice2_drop_flush),
    .mbist_run   (mbist_run[2]),
    .mbist_done  (slice2_mbist_done),
    .mbist_fail  (slice2_mbist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (slice2_scan_out)
  );

  rob_iso u_iso2 (
    .clk               (core_clk),
    .reset             (core_reset),
    .reset_sync_n      (reset_sync_n),
    .test_mode         (test_mode),
    .data_clamp_next   (data_clamp_next),
    .status_clamp_next (status_clamp_next),
    .slice_in_credit   (slice2_in_credit),
    .slice_out_valid   (slice2_out_valid),
    .slice_out_hdr     (slice2_out_hdr),
    .slice_init_done   (slice2_init_done),
    .slice_idle        (slice2_idle),
    .slice_used_slots  (slice2_used_slots),
    .slice_drop_late   (slice2_drop_late),
    .slice_drop_dup    (slice2_drop_dup),
    .slice_drop_full   (slice2_drop_full),
    .slice_drop_flush  (slice2_drop_flush),
    .slice_mbist_done  (slice2_mbist_done),
    .slice_mbist_fail  (slice2_mbist_fail),
    .slice_scan_out    (slice2_scan_out),
    .in_credit         (in_credit[2]),
    .out_valid         (out_valid[2]),
    .out_hdr           (out_hdr[2]),
    .init_done         (init_done[2]),
    .idle              (idle[2]),
    .used_slots        (used_slots[2]),
    .drop_late         (drop_late[2]),
    .drop_dup          (drop_dup[2]),
    .drop_full         (drop_full[2]),
    .drop_flush        (drop_flush[2]),
    .mbist_done        (slice_mbist_done[2]),
    .mbist_fail        (slice_mbist_fail[2]),
    .scan_out          (scan_out[11:8])
  );

  rob_slice u_slice3 (
    .core_clk    (core_clk),
    .slice_rst_n (slice_rst_n),
    .in_valid    (bus_valid[3]),
    .in_op       (bus_op),
    .in_hdr      (bus_hdr),
    .in_local    (bus_local),
    .in_init_seq (bus_init_seq),
    .in_credit   (slice3_in_credit),
    .out_valid   (slice3_out_valid),
    .out_hdr     (slice3_out_hdr),
    .out_credit  (out_credit[3]),
    .init_done   (slice3_init_done),
    .idle        (slice3_idle),
    .used_slots  (slice3_used_slots),
    .drop_late   (slice3_drop_late),
    .drop_dup    (slice3_drop_dup),
    .drop_full   (slice3_drop_full),
    .drop_flush  (slice3_drop_flush),
    .mbist_run   (mbist_run[3]),
    .mbist_done  (slice3_mbist_done),
    .mbist_fail  (slice3_mbist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (slice3_scan_out)
  );

  rob_iso u_iso3 (
    .clk               (core_clk),
    .reset             (core_reset),
    .reset_sync_n      (reset_sync_n),
    .test_mode         (test_mode),
    .data_clamp_next   (data_clamp_next),
    .status_clamp_next (status_clamp_next),
    .slice_in_credit   (slice3_in_credit),
    .slice_out_valid   (slice3_out_valid),
    .slice_out_hdr     (slice3_out_hdr),
    .slice_init_done   (slice3_init_done),
    .slice_idle        (slice3_idle),
    .slice_used_slots  (slice3_used_slots),
    .slice_drop_late   (slice3_drop_late),
    .slice_drop_dup    (slice3_drop_dup),
    .slice_drop_full   (slice3_drop_full),
    .slice_drop_flush  (slice3_drop_flush),
    .slice_mbist_done  (slice3_mbist_done),
    .slice_mbist_fail  (slice3_mbist_fail),
    .slice_scan_out    (slice3_scan_out),
    .in_credit         (in_credit[3]),
    .out_valid         (out_valid[3]),
    .out_hdr           (out_hdr[3]),
    .init_done         (init_done[3]),
    .idle              (idle[3]),
    .used_slots        (used_slots[3]),
    .drop_late         (drop_late[3]),
    .drop_dup          (drop_dup[3]),
    .drop_full         (drop_full[3]),
    .drop_flush        (drop_flush[3]),
    .mbist_done        (slice_mbist_done[3]),
    .mbist_fail        (slice_mbist_fail[3]),
    .scan_out          (scan_out[15:12])
  );

  // release path
  rob_merge u_merge (
    .clk          (core_clk),
    .reset        (core_reset),
    .slice_reset  (slice_reset),
    .slice_valid  (out_valid),
    .slice_hdr    (out_hdr),
    .out_credit   (out_credit),
    .bypass_valid (bypass_valid),
    .bypass_hdr   (bypass_hdr),
    .bypass_take  (bypass_take),
    .rel0_valid   (lane0_valid),
    .rel0_hdr     (rel0_hdr),
    .rel0_ready   (rel0_ready),
    .rel1_valid   (lane1_valid),
    .rel1_hdr     (rel1_hdr),
    .rel1_ready   (rel1_ready),
    .slices_quiet (merge_quiet)
  );

  // the lanes drop at once when rst_n is asserted
  assign rel0_valid = lane0_valid & reset_sync_n;
  assign rel1_valid = lane1_valid & reset_sync_n;

  // control
  rob_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .rst_n          (rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  rob_regs u_regs (
    .clk                (core_clk),
    .reset              (core_reset),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_word       (request_word),
    .request_wdata      (request_wdata),
    .response_valid     (response_valid),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .peer_request_valid (peer_request_valid),
    .peer_request_write (peer_request_write),
    .peer_index         (peer_index),
    .peer_data          (peer_data),
    .peer_done          (peer_done),
    .peer_entry         (peer_entry),
    .table_cleared      (table_cleared),
    .mbist_started      (mbist_started),
    .slices_on          (slices_on),
    .power_state        (power_state),
    .stopping           (stopping),
    .all_init_done      (all_init_done),
    .all_idle           (all_idle),
    .rail_fault         (rail_fault),
    .rail_fault_clear   (rail_fault_clear),
    .mbist_status       (mbist_status),
    .used_slots         (used_slots),
    .drop_late          (drop_late),
    .drop_dup           (drop_dup),
    .drop_full          (drop_full),
    .drop_flush         (drop_flush),
    .ordered_off        (ordered_off),
    .lost_valid         (lost_valid),
    .lost_amount        (lost_amount),
    .used_slots_q       (used_slots_q)
  );

  rob_power u_power (
    .clk               (core_clk),
    .reset             (core_reset),
    .rst_n             (rst_n),
    .reset_sync_n      (reset_sync_n),
    .test_mode         (test_mode),
    .slices_on         (slices_on),
    .rail_fault_clear  (rail_fault_clear),
    .pwr_vddr_good     (pwr_vddr_good),
    .pwr_vddr_en       (pwr_vddr_en),
    .init_done         (init_done),
    .idle              (idle),
    .distributor_quiet (distributor_quiet),
    .merge_quiet       (merge_quiet),
    .bus_valid         (bus_valid),
    .bus_op            (bus_op),
    .held_headers      (held_headers),
    .out_valid         (out_valid),
    .drop_late         (drop_late),
    .drop_dup          (drop_dup),
    .drop_full         (drop_full),
    .drop_flush        (drop_flush),
    .slice_rst_n       (slice_rst_n),
    .slice_reset       (slice_reset),
    .data_clamp_next   (data_clamp_next),
    .status_clamp_next (status_clamp_next),
    .route_to_slices   (route_to_slices),
    .slices_accept     (slices_accept),
    .power_state       (power_state),
    .stopping          (stopping),
    .all_init_done     (all_init_done),
    .all_idle          (all_idle),
    .lost_valid        (lost_valid),
    .lost_amount       (lost_amount),
    .rail_fault        (rail_fault),
    .fault_seen        (fault_seen)
  );

  // test
  // quiet, not only empty, so that a header taken in the cycle of the start is not stranded
  assign top_quiet = arrival_quiet & table_idle & distributor_empty & bypass_empty;

  rob_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_request (mbist_request),
    .mbist_started (mbist_started),
    .mbist_done    (mbist_done),
    .mbist_status  (mbist_status[12:2])
  );

  rob_mbist u_mbist (
    .clk               (core_clk),
    .reset             (core_reset),
    .rst_n             (rst_n),
    .trst_n            (trst_n),
    .tap_request       (mbist_request),
    .slices_in_service (route_to_slices),
    .top_quiet         (top_quiet),
    .rail_fault_event  (fault_seen),
    .started           (mbist_started),
    .done              (mbist_done),
    .status            (mbist_status),
    .slice_run         (mbist_run),
    .slice_done        (slice_mbist_done),
    .slice_fail        (slice_mbist_fail),
    .mbist_enable      (mbist_enable),
    .table_read        (table_mbist_read),
    .table_write       (table_mbist_write),
    .bypass_read       (bypass_mbist_read),
    .bypass_write      (bypass_mbist_write),
    .mbist_address     (mbist_address),
    .mbist_data        (mbist_data),
    .table_read_data   (table_read_data),
    .bypass_read_data  (bypass_read_data)
  );

  // top chains are stitched after synthesis; the slice chains leave through their clamps
  assign scan_out[19:16] = 4'd0;
  assign unused_scan     = ^scan_in[19:16];

endmodule
