read_slang -f build/top/synth.f --top chbuf_top
hierarchy -check -top chbuf_top

synth_ecp5 -top chbuf_top -nowidelut -json build/top/synth/chbuf_top.json

tee -q -o build/top/synth/utilization.txt stat
tee -q -o build/top/synth/utilization.json stat -json
