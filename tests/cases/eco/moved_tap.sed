0,/ TAPCELL_ASAP7_75t_R .*FIXED ( /s/\( TAPCELL_ASAP7_75t_R .*FIXED ( \)\([0-9]\)/\19\2/
