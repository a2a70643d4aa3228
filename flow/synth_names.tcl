# REGISTER ARRAYS
# Register arrays are turned into flip-flops before synthesis. Left as memories, they are merged
# into words of four entries, and the flip-flops then take the name and bit of the wider word
# (p_vector[0][39] for p_vector[1][19]), which no longer matches the RTL.
memory_collect
memory_map
