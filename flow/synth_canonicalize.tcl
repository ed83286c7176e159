# Synthesis canonicalize step

# Map the register arrays to flops
# The slang reader infers every unpacked array as a memory, and synthesis then
# merges its ports and widens its words (the eight words of real_partial came
# out as two words of 128 bits), so the RTL comparison could not pair those
# flops. Mapping them here keeps each element's name. proc is called through
# yosys because Tcl's own proc command hides it.
yosys proc
memory_collect
memory_map

# Keep every flop
# Synthesis would merge flops that load the same value under the same enable
# and reset, and the RTL comparison cannot pair the registers that vanish. The
# keep attribute of the part copies in the scaler and smoother is lost once
# their arrays become memories, so this also restores those copies.
setattr -set keep 1 {t:$dff}
