# Stops the instance table in the middle of row 20000, as a copy cut while it was written
20000{
  s/\t[^\t]*\t[^\t]*$//
  q
}
