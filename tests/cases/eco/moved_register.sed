0,/ SDFHx[0-9]_ASAP7_75t_[A-Z]* .*PLACED ( /s/\( SDFHx[0-9]_ASAP7_75t_[A-Z]* .*PLACED ( \)\([0-9]\)/\19\2/
