# REGISTER ARRAYS
# Register arrays are turned into flip-flops before synthesis. Left as memories, their entries are
# merged into wider words, and the flip-flops take the name and bit of the wider word
# (p_vector[0][39] for bit 19 of entry 1), which no longer matches the RTL.
memory_collect
memory_map
