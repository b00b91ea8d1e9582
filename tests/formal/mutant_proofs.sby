[tasks]
formatter_read_inflight formatter formatter_prove
formatter_read_enable formatter formatter_prove
formatter_read_inflight_cover formatter formatter_cover
decoder_flight_remaining decoder
decoder_flight_clear decoder
ingest_write_reset ingest ingest_plain
ingest_gate_open ingest ingest_plain
ingest_gate_open_decoder_view ingest ingest_view
ingest_load_available ingest ingest_plain
ingest_load_available_decoder_view ingest ingest_view

[options]
~formatter_cover: mode prove
formatter_cover: mode cover
formatter_cover: depth 16
timeout 600
formatter: multiclock on
ingest: multiclock on

[engines]
formatter_cover: smtbmc z3
formatter_prove: abc pdr
ingest: abc pdr
decoder: abc pdr

[script]
plugin -i slang
read_verilog -formal step_delay.v
formatter: read_slang --top formatter_miter trd_pkg.sv reset_sync.sv clock_gate.sv record_ram.sv trd_formatter.sv cell_models.sv formatter_region.sv mutant.sv formatter_miter.sv
ingest_view: read_slang -G DECODER_VIEW=1 --top ingest_miter trd_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv gray_pointer.sv gray_decode.sv trd_ingest.sv cell_models.sv ingest_region.sv mutant.sv ingest_miter.sv
ingest_plain: read_slang --top ingest_miter trd_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv gray_pointer.sv gray_decode.sv trd_ingest.sv cell_models.sv ingest_region.sv mutant.sv ingest_miter.sv
decoder: read_json decoder_miter.json
formatter: prep -top formatter_miter
ingest: prep -top ingest_miter
decoder: prep -top decoder_miter
memory_map
opt -fast
setundef -zero -init

[files]
cell_models.sv
step_delay.v
formatter: formatter_region.sv
formatter: formatter_miter.sv
ingest: ingest_region.sv
ingest: ingest_miter.sv
decoder: decoder_miter.json ${MITER_FILE}
~decoder: mutant.sv ${MUTANT_FILE}
../../rtl/trd_pkg.sv
../../rtl/sync_2ff.sv
../../rtl/reset_sync.sv
../../rtl/gray_pointer.sv
../../rtl/gray_decode.sv
../../rtl/trd_ingest.sv
../../rtl/clock_gate.sv
../../rtl/record_ram.sv
../../rtl/trd_formatter.sv
