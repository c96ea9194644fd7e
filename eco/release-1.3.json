{
  "metal_only": true,
  "changes": []
}
