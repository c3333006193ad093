# ============================================================================
# netlist.patch : stepping A1 function change in spare cells
# ============================================================================
# Line: NET FUNCTION INPUT... (pins in the order A B, A1 A2 B1, A0 A1 S, A, D); an input is a patch net, q:REG (register output), d:REG (the net now on REG's D), gate:INST (clock gate enable) or low/high (cluster tie).
# Line: connect REG PIN NET moves pin PIN of register REG onto patch net NET; a flop's net is its Q, which keeps its scan load.

# ----------------------------------------------------------------------------
# Decode of the ID (0x004) and FLAGS (0x002) words
# ----------------------------------------------------------------------------
zero_9_8        nor2   q:u_register_file.address[9]  q:u_register_file.address[8]
zero_7_6        nor2   q:u_register_file.address[7]  q:u_register_file.address[6]
zero_5_4        nor2   q:u_register_file.address[5]  q:u_register_file.address[4]
zero_3_0        nor2   q:u_register_file.address[3]  q:u_register_file.address[0]
upper_set       nand2  zero_9_8                      zero_7_6
lower_set       nand2  zero_5_4                      zero_3_0
rest_zero       nor2   upper_set                     lower_set
one_of_2_1      xor2   q:u_register_file.address[2]  q:u_register_file.address[1]
word_n          nand2  rest_zero                     one_of_2_1
id_hit          nor2   word_n                        q:u_register_file.address[1]
flags_hit       nor2   word_n                        q:u_register_file.address[2]

# ----------------------------------------------------------------------------
# Response load on a register word
# ----------------------------------------------------------------------------
# Neither word is a coefficient address, so the load is executing or a
# finished coefficient wait.
load_n          a21oi  q:u_register_file.coefficient_wait  q:u_frame_sequencer.coefficient_pipe[2]  q:u_register_file.executing
load            inv    load_n

# ----------------------------------------------------------------------------
# ID revision 1 to 2
# ----------------------------------------------------------------------------
# A load of ID gives bit 0 the value that bit 1 gets from A0 (0) and bit 1
# the value of bit 0 (1 unless written), so the two D inputs swap.
id_load_n       nand2  id_hit                        load
read_bit_0      mux2   d:u_register_file.response_data[1]  d:u_register_file.response_data[0]  id_load_n
read_bit_1      mux2   d:u_register_file.response_data[0]  d:u_register_file.response_data[1]  id_load_n

# ----------------------------------------------------------------------------
# FLAGS bit 16 read
# ----------------------------------------------------------------------------
flags_load_n    nand2  flags_hit                     load
applied_n       inv    commit_applied
read_flag       nor2   q:u_register_file.write       applied_n
read_bit_16     mux2   read_flag                     d:u_register_file.response_data[16]  flags_load_n

# ----------------------------------------------------------------------------
# COMMIT_APPLIED, sticky, write one to clear, a set wins
# ----------------------------------------------------------------------------
write_taken_n   nand2  q:u_register_file.executing   q:u_register_file.write
clear_bit_n     nand2  flags_hit                     q:u_register_file.data[16]
kept_n          o21ai  write_taken_n                 clear_bit_n  commit_applied
copy_n          inv    gate:u_routing_stage.u_active_gate
applied_next    nand2  copy_n                        kept_n
commit_applied  flop   applied_next

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------
connect  u_register_file.response_data[0]   D  read_bit_0
connect  u_register_file.response_data[1]   D  read_bit_1
connect  u_register_file.response_data[16]  D  read_bit_16
