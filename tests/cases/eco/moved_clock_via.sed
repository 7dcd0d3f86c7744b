/^NETS/,/^END NETS/{
0,/+ USE CLOCK/!{
0,/^ *NEW M[0-9]* ( [0-9]* [0-9]* ) VIA[0-9]/{s/^\( *NEW M[0-9]* ( \)\([0-9]* [0-9]* ) VIA[0-9]\)/\19\2/}
}
}
