$1 == "steady" { steady_end = $3 }
$1 == "idle" { length_ns = $3 - $2; $2 = steady_end - length_ns; $3 = steady_end }
{ print }
