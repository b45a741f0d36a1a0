../../rtl/scb_icg.v
../../rtl/scb_sync.v
../../rtl/scb_reset_sync.v
../../rtl/scb_rr_arb.v
../../rtl/scb_async_fifo.v
../../rtl/scb_axi_rd.v
../../models/ICGx1_ASAP7_75t_R.v
tb_axi_rd.sv
