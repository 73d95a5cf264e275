<?xml version="1.0" encoding="utf-8"?>
<technology>
 <name>cut</name>
 <reader-options>
  <lefdef>
   <layer-map>layer_map('M1 : 19/0';'M2 : 20/0';'M3 : 30/0';'M4 : 40/0';'M5 : 50/0';'M6 : 60/0';'M7 : 70/0';'V1 : 21/0';'V2 : 25/0';'V3 : 35/0';'V4 : 45/0';'V5 : 55/0';'V6 : 65/0')</layer-map>
  </lefdef>
 </reader-options>
</technology>
