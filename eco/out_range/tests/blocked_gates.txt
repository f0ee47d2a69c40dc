# Gate list of ECO trial 2, whose multiplexer outputs in groups 017 and 019 have no free Via1 site: the access check must stop on it
# Release 2.1 gate list: the range flags from spare cells and revision_0, on the release 2.0 top
# One line a cell: instance, master, then each pin that the change connects (PIN=NET). Pins not named keep their
# release 2.0 nets; spare flops keep clock, reset, scan enable, scan in and Q.

# Range tests, giving 1 for a value within -4096 to 4095 (bits 13 and 12 equal). Each is bit 13 selecting bit 12 or
# its inverse, but where a group's multiplexer output has no free Via1 site (groups 017 and 019) an OAI21 of both bits
# and their NAND2 gives the same.
spare_018_inv_0    sg13g2_inv_1   A=u_crossbar0.error_i[12] Y=out_range_b12n_0i
spare_018_mux2     sg13g2_mux2_1  S=u_crossbar0.error_i[13] A0=out_range_b12n_0i A1=u_crossbar0.error_i[12] X=out_range_within_0i
spare_019_inv_0    sg13g2_inv_1   A=u_crossbar0.error_q[12] Y=out_range_b12n_0q
spare_019_mux2     sg13g2_mux2_1  S=u_crossbar0.error_q[13] A0=out_range_b12n_0q A1=u_crossbar0.error_q[12] X=out_range_within_0q
spare_025_inv_0    sg13g2_inv_1   A=u_crossbar1.error_i[12] Y=out_range_b12n_1i
spare_025_mux2     sg13g2_mux2_1  S=u_crossbar1.error_i[13] A0=out_range_b12n_1i A1=u_crossbar1.error_i[12] X=out_range_within_1i
spare_017_inv_0    sg13g2_inv_1   A=u_crossbar1.error_q[12] Y=out_range_b12n_1q
spare_017_mux2     sg13g2_mux2_1  S=u_crossbar1.error_q[13] A0=out_range_b12n_1q A1=u_crossbar1.error_q[12] X=out_range_within_1q

# Set of each branch: either value out of range while the output registers load. The load net is on the output
# registers' critical path, so it takes one inverter beside its driver, which a buffer repeats to both branches.
spare_005_inv_0    sg13g2_inv_1   A=_04208_ Y=out_range_load_n
spare_005_buf4     sg13g2_buf_4   A=out_range_load_n X=out_range_load_far_n
spare_018_aoi21    sg13g2_a21oi_1 A1=out_range_within_0i A2=out_range_within_0q B1=out_range_load_far_n Y=out_range_set_0
spare_018_inv_1    sg13g2_inv_1   A=out_range_set_0 Y=out_range_set_n_0
spare_018_buf4     sg13g2_buf_4   A=out_range_set_n_0 X=out_range_set_far_n_0
spare_017_aoi21    sg13g2_a21oi_1 A1=out_range_within_1i A2=out_range_within_1q B1=out_range_load_far_n Y=out_range_set_1
spare_017_inv_1    sg13g2_inv_1   A=out_range_set_1 Y=out_range_set_n_1
spare_017_buf4     sg13g2_buf_4   A=out_range_set_n_1 X=out_range_set_far_n_1

# Sticky flags: set, or kept unless the status clear writes 1 to the bit; the OAI21's A2 stays on its tie-low
spare_027_oai21    sg13g2_o21ai_1 A1=_03979_ B1=u_apb.u_access_sample.acc_wdata[7] Y=out_range_kill_n_0
spare_027_nand2_0  sg13g2_nand2_1 A=spare_027_q B=out_range_kill_n_0 Y=out_range_keep_n_0
spare_027_nand2_1  sg13g2_nand2_1 A=out_range_set_far_n_0 B=out_range_keep_n_0 Y=out_range_next_0
spare_027_flop     sg13g2_sdfrbpq_1 D=out_range_next_0
spare_032_oai21    sg13g2_o21ai_1 A1=_03979_ B1=u_apb.u_access_sample.acc_wdata[8] Y=out_range_kill_n_1
spare_032_nand2_0  sg13g2_nand2_1 A=spare_032_q B=out_range_kill_n_1 Y=out_range_keep_n_1
spare_032_nand2_1  sg13g2_nand2_1 A=out_range_set_far_n_1 B=out_range_keep_n_1 Y=out_range_next_1
spare_032_flop     sg13g2_sdfrbpq_1 D=out_range_next_1

# STATUS read: each flag joins its read-data bit under the existing STATUS read select
spare_027_aoi21    sg13g2_a21oi_1 A1=_03631_ A2=spare_027_q B1=_03675_ Y=out_range_read_n_7
spare_027_inv_0    sg13g2_inv_1   A=out_range_read_n_7 Y=out_range_read_7
spare_032_aoi21    sg13g2_a21oi_1 A1=_03631_ A2=spare_032_q B1=_03683_ Y=out_range_read_n_8
spare_032_inv_0    sg13g2_inv_1   A=out_range_read_n_8 Y=out_range_read_8
u_registers.acc_rdata[7]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 D=out_range_read_7
u_registers.acc_rdata[8]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 D=out_range_read_8

# METAL 1: VERSION bit 0 moves from the tie-low to the tie-high of revision_0
_17446_            sg13g2_a22oi_1 A2=_14863_
