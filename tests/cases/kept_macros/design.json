{
  "top": "kept_bad",
  "files": [
    "tests/cases/kept_macros/kept_stub.sv",
    "tests/cases/kept_macros/kept_writer.sv"
  ]
}
