s/^\( *- hold[0-9]* \)BUFx[0-9]*f\?_ASAP7_75t_\([A-Z]*\) /\1BUFx24_ASAP7_75t_\2 /
