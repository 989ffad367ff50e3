# Single-clock AIGER model of a harness, all registers starting at zero
read_json ungated.json
prep -auto-top
chformal -lower
async2sync
setundef -init -zero
formalff -clk2ff
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map model.aim -ywmap model.ywa model.aig
