../../rtl/scb_icg.v
../../rtl/scb_sync.v
../../rtl/scb_async_fifo.v
../../models/ICGx1_ASAP7_75t_R.v
tb_async_fifo.sv
