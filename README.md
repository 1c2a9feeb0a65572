# cheju-inflate

Shipping image of a storage-network decompression card on an LFE5U-85F,
speed grade 8, CABGA381. Work in progress: interfaces and formats are fixed in
`rtl/pkg/cheju_pkg.sv` and the unit port lists; the units are being written.
