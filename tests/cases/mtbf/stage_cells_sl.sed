# Synchronizer stages on SLVT masters
/\.sync_stage[12]\$/ s/^\( *\)SDFH\(x[1-4]\)_ASAP7_75t_R /\1SDFH\2_ASAP7_75t_SL /
