# ============================================================================
# drill.patch : ID revision 4 and an ID access flag in spare cells
# ============================================================================
# Line: NET FUNCTION INPUT... (pins in the order A B, A1 A2 B1, A0 A1 S, A, D); an input is a patch net, q:REG (register output), d:REG (the net now on REG's D), gate:INST (clock gate enable) or low/high (cluster tie).
# Line: connect REG PIN NET moves pin PIN of register REG onto patch net NET; a flop's net is its Q, which keeps its scan load.

# ----------------------------------------------------------------------------
# Decode of the ID word (0x004)
# ----------------------------------------------------------------------------
zero_9_8        nor2   q:u_register_file.address[9]  q:u_register_file.address[8]
zero_7_6        nor2   q:u_register_file.address[7]  q:u_register_file.address[6]
zero_5_4        nor2   q:u_register_file.address[5]  q:u_register_file.address[4]
zero_3_0        nor2   q:u_register_file.address[3]  q:u_register_file.address[0]
upper_set       nand2  zero_9_8                      zero_7_6
lower_set       nand2  zero_5_4                      zero_3_0
rest_zero       nor2   upper_set                     lower_set
id_n            nand2  rest_zero                     q:u_register_file.address[2]
id_hit          nor2   id_n                          q:u_register_file.address[1]

# ----------------------------------------------------------------------------
# Response load on a register word
# ----------------------------------------------------------------------------
# ID is not a coefficient address, so the load is executing or a finished
# coefficient wait.
load_n          a21oi  q:u_register_file.coefficient_wait  q:u_frame_sequencer.coefficient_pipe[2]  q:u_register_file.executing
load            inv    load_n

# ----------------------------------------------------------------------------
# ID revision 3 to 4
# ----------------------------------------------------------------------------
# A load of ID gives bits 0 and 1 the value ~write and bit 2 the value 0.
# The new word clears bits 0 and 1 and gives bit 2 the old D of bit 0.
id_load_n       nand2  id_hit                        load
read_bit_0      mux2   low                           d:u_register_file.response_data[0]  id_load_n
read_bit_1      mux2   low                           d:u_register_file.response_data[1]  id_load_n
read_bit_2      mux2   d:u_register_file.response_data[0]  d:u_register_file.response_data[2]  id_load_n

# ----------------------------------------------------------------------------
# FLAGS bit 17, set by a completed access of ID
# ----------------------------------------------------------------------------
# The flag is a spare flop, cleared by writing 1 to FLAGS bit 17, and a set
# in the clearing cycle wins. A read of FLAGS loads it into bit 17, which
# reads 0 in B0.
flags_n         nand2  rest_zero                     q:u_register_file.address[1]
flags_hit       nor2   flags_n                       q:u_register_file.address[2]
writing_n       nand2  q:u_register_file.executing   q:u_register_file.write
clear_bit_n     nand2  flags_hit                     q:u_register_file.data[17]
keep_n          o21ai  writing_n                     clear_bit_n  id_accessed
accessed_next   nand2  id_load_n                     keep_n
id_accessed     flop   accessed_next
flags_load_n    nand2  flags_hit                     load
accessed_n      inv    id_accessed
flag_read       nor2   accessed_n                    q:u_register_file.write
read_bit_17     mux2   flag_read                     d:u_register_file.response_data[17]  flags_load_n

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------
connect  u_register_file.response_data[0]   D  read_bit_0
connect  u_register_file.response_data[1]   D  read_bit_1
connect  u_register_file.response_data[2]   D  read_bit_2
connect  u_register_file.response_data[17]  D  read_bit_17
