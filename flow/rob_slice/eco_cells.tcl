# The router's access via on this gate's CLK pin stood 18 nm corner to corner
# from a V1 inside the cell, against the 23 nm of V1.S.2, which the technology
# LEF does not carry. Mirrored, the pin meets the via track elsewhere.
set eco_mirror {g_bank[0].u_bank/u_sram/u_write_gate/u_icg}
