# Survivor 5: the pairing stage's busy of u_mutant stuck at 0, as the draw makes it
cd m5_owner
connect -unset u_mutant.u_pair.busy
connect -set u_mutant.u_pair.busy 1'b0
cd ..
opt_clean
select -assert-none m5_owner/u_mutant.pair_busy %ci1 c:* %i
select -assert-min 1 m5_owner/u_original.pair_busy %ci1 c:* %i
