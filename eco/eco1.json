{
  "name": "eco1",
  "patch": "eco/eco1.patch",
  "bench_plusargs": []
}
