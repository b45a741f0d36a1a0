+define+REAL_BANK
../../rtl/scb_icg.v
../../rtl/scb_sync.v
../../rtl/scb_reset_sync.v
../../rtl/scb_rr_arb.v
../../rtl/scb_fifo.v
../../rtl/scb_async_fifo.v
../../rtl/scb_req_port.v
../../rtl/scb_req_xbar.v
../../rtl/scb_resp_xbar.v
../../rtl/scb_cfg.v
../../rtl/scb_axi_rd.v
../../rtl/scb_sram_tag.v
../../rtl/scb_sram_data.v
../../rtl/scb_rf_mshr.v
../../rtl/scb_rf_sub.v
../../rtl/scb_subentry.v
../../rtl/scb_mshr.v
../../rtl/scb_bank.v
../../rtl/scb_slice.v
../../models/ICGx1_ASAP7_75t_R.v
../../models/fakeram7_128x64.v
../../models/fakeram7_256x256.v
../../models/fakeregfile_32x46.v
../../models/fakeregfile_64x64.v
tb_slice.sv
