# ----------------------------------------------------------------------------
# fdc_sparse_miter.sby: sequential equivalence of the sparse update pair
# ----------------------------------------------------------------------------

[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 20
bmc: mode bmc
bmc: depth 40

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top fdc_sparse_miter -G NTAPS=6 fdc_symbol_control.sv fdc_sparse_update.sv fdc_live_set.sv frozen_rtl.sv fdc_sparse_miter.sv
prep -top fdc_sparse_miter
flatten
opt_clean
opt_merge -share_all
opt -fast
opt_merge -share_all
opt -fast

[files]
src/fdc_symbol_control.sv
src/fdc_sparse_update.sv
src/fdc_live_set.sv
src/frozen_rtl.sv
src/fdc_sparse_miter.sv
