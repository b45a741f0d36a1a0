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
../../rtl/scb_slice.v
../../models/ICGx1_ASAP7_75t_R.v
bank_model.v
tb_slice.sv
