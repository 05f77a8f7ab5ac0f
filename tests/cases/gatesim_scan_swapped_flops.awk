# The first two scan flops of the netlist trade scan inputs. Read the netlist
# twice: awk -f THIS netlist.v netlist.v
FNR == NR {
  if (count < 2 && match($0, /\.SI\([^)]*\)/))
    pin[++count] = substr($0, RSTART, RLENGTH)
  next
}
done < 2 && match($0, /\.SI\([^)]*\)/) {
  done++
  $0 = substr($0, 1, RSTART - 1) pin[3 - done] substr($0, RSTART + RLENGTH)
}
{ print }
