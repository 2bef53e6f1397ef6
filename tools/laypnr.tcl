# Router settings of its own, read by every layout stage

# Repair strings buffers along reset nets and SRAM inputs against crosstalk that no limit asks for,
# which made the reset tree 22 buffers deep, so we turn those cures off.
set_signoff_parts -noise_cures 0
