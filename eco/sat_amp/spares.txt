# Spare cells of release 1.3 that the change of release 1.4 uses
# instance          cell                 group  function
spare_g31_inv_0     INVx1_ASAP7_75t_L    31     u_confidence0: overflow term inverted
spare_g31_nand2_0   NAND2x1_ASAP7_75t_L  31     u_confidence0: overflow term OR stage1_sat, to the eight out_amp gates
spare_g17_inv_0     INVx1_ASAP7_75t_L    17     u_confidence1: overflow term inverted
spare_g17_nand2_0   NAND2x1_ASAP7_75t_L  17     u_confidence1: overflow term OR stage1_sat, to the eight out_amp gates
spare_g08_nor2_0    NOR2x1_ASAP7_75t_L   08     u_csr: read value of bit 1 NOR the ID select
spare_g08_inv_0     INVx1_ASAP7_75t_L    08     u_csr: bit 1 read value with the ID select, to s_axil_rdata[1]'s AO32
spare_g08_tielo     TIELOx1_ASAP7_75t_L  08     u_csr: low level on the ID select's pin in bit 0 (OR5 input E)
