[tasks]
prove6 depth6 prove
prove8 depth8 prove
prove10 depth10 prove
prove12 depth12 prove
cover6 depth6 cover
cover12 depth12 cover

[options]
prove: mode prove
cover: mode cover
depth 28

[engines]
smtbmc yices

[script]
depth6: read_slang -G DEPTH=6 --top fifo_gray_check lane_fifo_pointer.sv lane_fifo_decode.sv fifo_gray_check.sv
depth8: read_slang -G DEPTH=8 --top fifo_gray_check lane_fifo_pointer.sv lane_fifo_decode.sv fifo_gray_check.sv
depth10: read_slang -G DEPTH=10 --top fifo_gray_check lane_fifo_pointer.sv lane_fifo_decode.sv fifo_gray_check.sv
depth12: read_slang -G DEPTH=12 --top fifo_gray_check lane_fifo_pointer.sv lane_fifo_decode.sv fifo_gray_check.sv
prep -top fifo_gray_check

[files]
../../rtl/lane_fifo_pointer.sv
../../rtl/lane_fifo_decode.sv
fifo_gray_check.sv
