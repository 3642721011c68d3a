/^ avu_slice u_slice2 (/,/;$/{
  /\.scan_in({/{
    n
    s/^\( *\)[^,]*,/\1scan_in[0],/
  }
}
