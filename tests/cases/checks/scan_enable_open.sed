/^ SDFH/,/;/{
  /\.SE(/{
    x
    /taken/{
      x
      b
    }
    s/.*/taken/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
