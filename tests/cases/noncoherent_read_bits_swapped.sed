# Bits 4 and 5 of the noncoherent bank's read data change places in the partition.
/^ fakeram_256x64 /,/;$/ {
  s/\\readout_data\[5\] ,$/\\readout_data_held_aside ,/
  s/\\readout_data\[4\] ,$/\\readout_data[5] ,/
  s/\\readout_data_held_aside ,$/\\readout_data[4] ,/
}
